source [file join [file dirname [info script]] check_load.tcl]

# Consecutive stages further apart than this are listed as a weakness, not
# a miss, because placement is frozen from release 1.2 on. A level with a
# layout of its own may bound the span of every chain, the largest distance
# between any two of its stages, and a chain that spans more is a miss.
set distance_limit 50.0
set span_limit ""
if {[info exists ::env(CHECK_SYNC_SPAN_UM)] && $::env(CHECK_SYNC_SPAN_UM) ne ""} {
  set span_limit $::env(CHECK_SYNC_SPAN_UM)
  if {![string is double -strict $span_limit] || $span_limit <= 0} {
    check_error sync_chains "CHECK_SYNC_SPAN_UM is $span_limit, not a distance in um"
  }
}

set corner [check_corner sync_chains]
set def_file [check_env sync_chains CHECK_DEF]
set spef_file [check_env sync_chains CHECK_SPEF]
set config_file [check_file sync_chains [check_env sync_chains CHECK_CONFIG]]
puts "sync_chains: $corner corner, func mode, $def_file, $spef_file"
puts [expr {$span_limit eq "" ? "sync_chains: no bound on a chain's span at this level" \
  : [format "sync_chains: a chain's span is bounded to %.1f um at this level" $span_limit]}]

check_read_liberty sync_chains $corner
set block [check_read_layout sync_chains $def_file]
check_read_timing sync_chains func $spef_file

set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "sync_chains: MISS $message"
}

proc read_text {path} {
  set channel [open [check_file sync_chains $path]]
  set text [read $channel]
  close $channel
  return $text
}

# SYNCHRONIZERS IN THE RTL
# Instance names and stage counts of tlc_sync and tlc_reset_sync. An
# instance that sets no STAGES takes its module's default. A level built
# from a patched copy names that copy's RTL.
set rtl_dir [expr {[info exists ::env(CHECK_RTL)] && $::env(CHECK_RTL) ne "" ? $::env(CHECK_RTL) : [file join $::check_root rtl]}]
set modules {tlc_sync tlc_reset_sync}
foreach module $modules {
  set text [read_text [file join $rtl_dir $module.sv]]
  if {![regexp {parameter\s+int\s+STAGES\s*=\s*(\d+)} $text -> default_stages($module)]} {
    check_error sync_chains "no STAGES default in $rtl_dir/$module.sv"
  }
}
set rtl_files [lsort [glob -nocomplain [file join $rtl_dir *.sv] [file join $rtl_dir levels *.sv]]]
set instance_pattern {\m(tlc_sync|tlc_reset_sync)\s*(?:#\s*\(((?:[^()]|\([^()]*\))*)\))?\s*(\w+)\s*\(}
set rtl_stages [dict create]
foreach file $rtl_files {
  foreach {match module parameters instance} [regexp -all -inline $instance_pattern [read_text $file]] {
    set stages $default_stages($module)
    regexp {\.STAGES\s*\(\s*(\d+)\s*\)} $parameters -> stages
    dict lappend rtl_stages $instance $stages
  }
}
if {[dict size $rtl_stages] == 0} {
  check_error sync_chains "no instance of [join $modules { or }] in $rtl_dir"
}
puts "sync_chains: [dict size $rtl_stages] synchronizer instance names in $rtl_dir: [lsort [dict keys $rtl_stages]]"

# STAGE REGISTERS
# Synthesis keeps the RTL's path in each flop's name, as stage[k] in a reset
# synchronizer and stage[k][bit] in a word, so each bit is a chain of its own.
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
set stage_pattern {^((?:.*\.)?(\w+))\.stage\[(\d+)\](?:\[(\d+)\])?(?:\$[^.]*)?$}
set chains [dict create]
set ignored 0
foreach cell [get_cells -quiet *.stage*] {
  set name [get_full_name $cell]
  if {![regexp $stage_pattern $name -> instance leaf stage bit]} {
    continue
  }
  if {![dict exists $rtl_stages $leaf]} {
    incr ignored
    continue
  }
  if {![dict exists $registers $name]} {
    miss "$name is not an edge-triggered register"
    continue
  }
  set chain [expr {$bit eq "" ? $instance : "$instance\[$bit\]"}]
  if {[dict exists $chains $chain stages $stage]} {
    miss "$chain has two cells for stage $stage"
  }
  dict set chains $chain instance $instance
  dict set chains $chain leaf $leaf
  dict set chains $chain stages $stage $cell
}
if {$ignored > 0} {
  puts "sync_chains: $ignored stage registers outside the synchronizers left out"
}
if {[dict size $chains] == 0} {
  puts "SYNC CHAINS FAIL: no synchronizer chain in $def_file"
  exit 1
}
set found_instances [lsort -unique [lmap chain [dict keys $chains] {dict get $chains $chain instance}]]
set found_leaves [lsort -unique [lmap chain [dict keys $chains] {dict get $chains $chain leaf}]]
foreach leaf [dict keys $rtl_stages] {
  if {$leaf ni $found_leaves} {
    miss "synchronizer $leaf of the RTL has no stage register in the layout"
  }
}

# CROSSINGS OF THE CONFIGURATION
# Every synchronizer that a crossing names must be found with its stages.
set crossing_stages [dict create]
set section ""
foreach line [concat [split [read_text $config_file] \n] {[end]}] {
  if {[regexp {^\s*\[} $line]} {
    if {$section eq "crossing" && $scheme eq "synchroniser"} {
      if {[llength $targets] == 0 || $stages eq ""} {
        check_error sync_chains "a synchronizer crossing in $config_file lacks its to list or stages"
      }
      foreach target $targets {
        dict set crossing_stages $target $stages
      }
    }
    set section [expr {[regexp {^\s*\[\[crossing\]\]} $line] ? "crossing" : "other"}]
    set scheme ""
    set targets {}
    set stages ""
    continue
  }
  if {$section ne "crossing"} {
    continue
  }
  regexp {^\s*scheme\s*=\s*"([^"]*)"} $line -> scheme
  regexp {^\s*stages\s*=\s*(\d+)} $line -> stages
  if {[regexp {^\s*to\s*=} $line]} {
    if {![regexp {^\s*to\s*=\s*\[(.*)\]\s*$} $line -> list]} {
      check_error sync_chains "cannot read the to list in $config_file: $line"
    }
    set targets [lmap {quoted name} [regexp -all -inline {"([^"]*)"} $list] {set name}]
  }
}
if {[dict size $crossing_stages] == 0} {
  check_error sync_chains "no synchronizer crossing in $config_file"
}
dict for {target stages} $crossing_stages {
  set instance [regsub {\.stage$} $target ""]
  if {$instance eq $target} {
    miss "crossing target $target does not name a synchronizer's stage registers"
    continue
  }
  if {$instance ni $found_instances} {
    miss "crossing target $target has no stage register in the layout"
    continue
  }
  dict for {chain entry} $chains {
    if {[dict get $entry instance] eq $instance && [dict size [dict get $entry stages]] != $stages} {
      miss "$chain has [dict size [dict get $entry stages]] stages, its crossing $stages"
    }
  }
}

# DISTANCES AND SETTLING
# Distances are Manhattan distances between the stage flops' centres. The
# first stage settles in the setup slack of the path from its output to the
# second stage's D pin at this corner.
proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set rows {}
set weak {}
set wide {}
foreach chain [lsort -dictionary [dict keys $chains]] {
  set stage_cells [dict get $chains $chain stages]
  set count [dict size $stage_cells]
  set indices [lsort -integer [dict keys $stage_cells]]
  if {[lindex $indices 0] != 0 || [lindex $indices end] != $count - 1} {
    miss "$chain has stages $indices, not 0 to [expr {$count - 1}]"
    continue
  }
  if {$count < 2} {
    miss "$chain has one stage"
    continue
  }
  set leaf [dict get $chains $chain leaf]
  set expected [lsort -unique [dict get $rtl_stages $leaf]]
  if {[llength $expected] == 1 && $count != $expected} {
    miss "$chain has $count stages, its RTL $expected"
  }

  set centres [lmap index $indices {centre [dict get $stage_cells $index]}]
  set distances {}
  set span 0.0
  set span_pair {0 1}
  for {set stage 1} {$stage < $count} {incr stage} {
    for {set other 0} {$other < $stage} {incr other} {
      lassign [lindex $centres $other] x0 y0
      lassign [lindex $centres $stage] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > $span} {
        set span $distance
        set span_pair [list $other $stage]
      }
      if {$other != $stage - 1} {
        continue
      }
      lappend distances [format %.1f $distance]
      if {$distance > $distance_limit} {
        lappend weak [list $chain $other $stage $distance]
      }
    }
  }
  if {$span_limit ne "" && $span > $span_limit} {
    lappend wide [list $chain $span]
    miss [format "%s spans %.1f um between stages %d and %d, over the bound of %.1f um" $chain $span {*}$span_pair $span_limit]
  }

  set first [dict get $stage_cells 0]
  set second_d [get_pins -quiet -of_objects [dict get $stage_cells 1] -filter "lib_pin_name == D"]
  set clock_pin [get_pins -quiet -of_objects $first -filter "direction == input && is_clock"]
  set clocks {}
  if {[llength $clock_pin] == 1} {
    set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  }
  if {[llength $second_d] != 1 || [llength $clocks] != 1} {
    miss "$chain: cannot time its first stage ([llength $second_d] D pins, clocks [join $clocks ,])"
    continue
  }
  set paths [find_timing_paths -path_delay max -from $first -to $second_d]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    miss "$chain: no timed path from its first stage to [get_full_name $second_d]"
    continue
  }
  puts [format "sync_chain: %s clock %s stages %d distances %s um span %.1f um first_stage_slack_ps %.1f" \
    $chain [lindex $clocks 0] $count [join $distances ,] $span $slack]
  lappend rows [list $chain [lindex $clocks 0] $count $distances $span $slack]
}

# WEAKNESSES
foreach entry $weak {
  lassign $entry chain from to distance
  puts [format "sync_weakness: %s stages %d and %d stand %.1f um apart, over %.0f um" \
    $chain $from $to $distance $distance_limit]
}
set synchronizers [llength $found_instances]
puts [format "sync_chains: %d chains in %d synchronizers, %d timed, %d stage pairs over %.0f um%s" \
  [dict size $chains] $synchronizers [llength $rows] [llength $weak] $distance_limit \
  [expr {$span_limit eq "" ? "" : [format ", %d chains span over %.1f um" [llength $wide] $span_limit]}]]
if {[llength $failures] > 0} {
  set wide_text [join [lmap entry $wide {format "%s %.1f um" {*}$entry}] ", "]
  puts "SYNC CHAINS FAIL: $corner, [llength $failures] misses[expr {[llength $wide] ? ", over the span bound: $wide_text" : ""}]"
  exit 1
}

# REPORT
# Written only when every chain was found and timed.
proc file_record {path build} {
  set shown [file join [pwd] $path]
  set root [file join [pwd] $build]
  if {[string first "$root/" $shown] == 0} {
    set shown "[string range $shown [expr {[string length $root] + 1}] end]`` of the build folder"
  } else {
    set shown "$shown``"
  }
  set sum [string range [lindex [exec sha256sum $path] 0] 0 15]
  set written [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
  return "``$shown (sha256 $sum, written $written)"
}

# A list item's later lines are indented by two spaces.
proc wrap {text {indent ""}} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      lappend lines $line
      set line "$indent$word"
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc table {header rows} {
  set widths [lmap column $header {expr 0}]
  foreach row [concat [list $header] $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

if {[info exists ::env(CHECK_DOC)] && $::env(CHECK_DOC) ne ""} {
  set level [check_env sync_chains CHECK_LEVEL]
  set build [check_env sync_chains CHECK_BUILD]
  set layout_name [check_env sync_chains CHECK_LAYOUT_NAME]
  set tag [dict get {slow SS typical TT fast FF} $corner]
  if {[catch {exec git -C $::check_root rev-parse --short HEAD} commit]} {
    set origin "outside a git checkout"
  } else {
    set origin "at commit $commit"
  }
  set table_rows {}
  foreach row $rows {
    lassign $row chain clock count distances span slack
    lappend table_rows [list "``$chain``" $clock $count [join $distances ", "] [format %.1f $span] [format %.1f $slack]]
  }
  if {$span_limit eq ""} {
    set judgement "We list every chain with two consecutive stages more than [format %.0f $distance_limit] um apart\
      as a weakness. Placement is frozen from release 1.2 on, so such a chain is not a failure."
  } else {
    set judgement "At this level the span of every chain, the largest distance between any two of its stages,\
      must be at most [format %.1f $span_limit] um, and this report is written only when it is."
  }
  set rtl_shown [expr {[file normalize $rtl_dir] eq [file join $::check_root rtl] ? "rtl/" : "$rtl_dir/"}]

  set doc {}
  lappend doc ".. Generated by scripts/sync_chains.tcl (make sync-report-doc) from a routed layout." \
    "   Edits are lost when it runs again." "" "Synchronizer chains" "===================" ""
  lappend doc [wrap "The routed ``$level`` layout holds [dict size $chains] synchronizer chains in\
    $synchronizers synchronizers. A reset synchronizer is one chain, and a synchronizer of a word is one chain\
    for each bit. The first stage of a chain samples a signal of another clock or an asynchronous reset, and it\
    settles in the time left before the second stage samples it. That time is the setup slack at $tag of the\
    path between the two stages, and it shrinks as the stages stand further apart. $judgement"] ""
  lappend doc [wrap "This report was generated $origin from $layout_name. The files read were:"] ""
  lappend doc [wrap "- layout [file_record $def_file $build]" "  "]
  lappend doc [wrap "- extraction [file_record $spef_file $build]" "  "]
  lappend doc [wrap "- crossings of ``$config_file`` and the synchronizer instances in ``$rtl_shown``" "  "] ""
  lappend doc [wrap "The timing was run in one session, with the $tag cell views, the functional constraints\
    as after the clock tree, propagated clocks and the derates of the constraints. A distance is the Manhattan\
    distance between the centres of two consecutive stage flops, and a chain's span is the largest such distance\
    between any two of its stage flops."] ""
  lappend doc "Chains" "------" ""
  lappend doc [table [list chain clock stages "distances (um)" "span (um)" "first stage slack at $tag (ps)"] \
    $table_rows] ""
  lappend doc "Weaknesses" "----------" ""
  if {[llength $weak] == 0} {
    lappend doc [wrap "No two consecutive stages stand more than [format %.0f $distance_limit] um apart."]
  } else {
    foreach entry $weak {
      lassign $entry chain from to distance
      set row [lsearch -index 0 -inline $rows $chain]
      lappend doc [wrap [format "- Stages %d and %d of ``%s`` stand %.1f um apart, and the first stage has\
        %.1f ps to settle at %s." $from $to $chain $distance [lindex $row 5] $tag] "  "]
    }
  }
  set channel [open $::env(CHECK_DOC) w]
  puts $channel [join $doc \n]
  close $channel
  puts "sync_chains: report written to $::env(CHECK_DOC)"
}

puts [format "SYNC CHAINS PASS: %s, %d chains found and timed, %d over %.0f um listed as weaknesses%s" \
  $corner [llength $rows] [llength [lsort -unique [lmap entry $weak {lindex $entry 0}]]] $distance_limit \
  [expr {$span_limit eq "" ? "" : [format ", every span within %.1f um" $span_limit]}]]
exit 0
