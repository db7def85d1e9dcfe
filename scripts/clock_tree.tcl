source [file join [file dirname [info script]] check_load.tcl]

# The specification allows 60 ps of skew. The tree is held to 50 ps, so that
# a fresh extraction and a rebuild keep within the limit.
set insertion_limit 380.0
set skew_limit 50.0
set early_window {-30.0 0.0}
set judged {core_clk tapa_clk tapb_clk}
set reported {core_clk tapa_clk tapb_clk ring_clk}

set corner [check_corner clock_tree]
set def_file [check_env clock_tree CHECK_DEF]
set spef_file [check_env clock_tree CHECK_SPEF]
puts "clock_tree: $corner corner, func mode, $def_file, $spef_file"

check_read_liberty clock_tree $corner
set block [check_read_layout clock_tree $def_file]
check_read_timing clock_tree func $spef_file

set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "clock_tree: MISS $message"
}

# A latency is midway between the early and the late arrival of the rising
# edge, so the 5% derates cancel. It counts from the clock edge at the input
# of the port's driving cell, as the constraints give it, so it holds that
# cell's few picoseconds too.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # The timer gives an infinite arrival where no clock reaches.
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# SINKS
# Registers and lockup latches by their clock pins, and every clock pin of
# the SRAM and register-file macros, behind a clock gate or not. Clock gates
# are part of the tree, not sinks.
proc clock_of {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $names] != 1} {
    miss "[get_full_name $pin] is reached by [expr {[llength $names] ? [join $names {, }] : {no clock}}]"
    return ""
  }
  return [lindex $names 0]
}

proc is_clock_gate {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      return 1
    }
  }
  return 0
}

# GATES
# A sink is behind a gate where its clock net leads back to a clock gate's
# output through buffers and inverters alone. The gate's own delay is then
# part of the sink's arrival.
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set gate_cells [dict create]
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    dict set gate_cells [get_full_name $cell] $cell
  }
}

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [get_full_name [get_cells [$inst getName]]] 1
  }
}

# SPARE CELLS
# Spare cells (spare_*) hold their clock pins on tie cells, so no clock may
# reach them. They are no sinks of the tree.
set spare_count 0
set spare_clock_pins 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr spare_clock_pins
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $names] > 0} {
      miss "spare [get_full_name $pin] is clocked by [join $names {, }]"
    }
  }
}
if {$spare_count > 0} {
  puts "clock_tree: $spare_count spare cells, $spare_clock_pins clock pins among them, left out of the sinks"
}

set register_count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_names [get_full_name $cell]] || [is_clock_gate $cell]
      || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  set clock [clock_of $pin]
  if {$clock eq "" || $clock ni $reported} {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    miss "no arrival at [get_full_name $pin]"
    continue
  }
  lappend register_arrivals($clock) $value
  incr register_count
  set gate [gate_of $pin]
  if {$gate ne ""} {
    incr gated_registers($clock)
    dict lappend gate_sinks $gate [get_full_name $pin]
  }
}

set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set clock_pins 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr clock_pins
    set clock [clock_of $pin]
    if {$clock eq ""} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      miss "no clock arrives at [get_full_name $pin]"
      continue
    }
    lappend macro_arrivals($clock) [list [get_full_name $pin] $value]
    set gate [gate_of $pin]
    if {$gate ne ""} {
      incr gated_macro_pins($clock)
      dict lappend gate_sinks $gate [get_full_name $pin]
      dict set macro_gates [string map {\\ ""} $gate] 1
    }
  }
  if {$clock_pins == 0} {
    check_error clock_tree "[$inst getName] shows no clock pin"
  }
}
if {$register_count == 0 || $macro_count == 0} {
  check_error clock_tree "found $register_count register clock pins and $macro_count macros"
}

# Every gate must take a clock and pass it to at least one sink.
if {![info exists gate_sinks]} {
  set gate_sinks [dict create]
}
dict for {gate cell} $gate_cells {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1 || [llength [get_property $clock_pin clocks]] == 0 || [latency $clock_pin] eq ""} {
    miss "clock gate $gate takes no clock"
  } elseif {![dict exists $gate_sinks $gate]} {
    miss "clock gate $gate drives no register or macro clock pin"
  }
}
set gated_sinks 0
dict for {gate sinks} $gate_sinks {
  incr gated_sinks [llength $sinks]
}
puts [format "clock_tree: %d clock gates in the tree, %d sinks behind them" [dict size $gate_cells] $gated_sinks]

# NEW CELLS
# An ECO level names the registers and clock gates that it adds, as patterns
# in which [*] stands for any index, and lists its base layout's clock gates.
# Every base gate must remain, and every other gate must be a new one or a
# copy of it.
proc quoted {text} {
  regsub -all {[][{}()*+?.\\^$|]} $text {\\&}
}

set new_expressions {}
if {[info exists ::env(CHECK_CLOCK_NEW)]} {
  foreach pattern $::env(CHECK_CLOCK_NEW) {
    set expression [string map [list [quoted {[*]}] {\[\d+\]}] [quoted $pattern]]
    lappend new_expressions $pattern "^(.*\\.)?${expression}(_copy_\\d+)?(\\$.*)?\$"
  }
}

if {[info exists ::env(CHECK_CLOCK_BASE_GATES)]} {
  set base_gates [dict create]
  set channel [open [check_file clock_tree $::env(CHECK_CLOCK_BASE_GATES)]]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set base_gates $name 1
    }
  }
  close $channel
  set gone {}
  dict for {name found} $base_gates {
    if {![dict exists $gate_cells $name]} {
      lappend gone $name
    }
  }
  set added 0
  set unknown {}
  dict for {gate cell} $gate_cells {
    if {[dict exists $base_gates $gate]} {
      continue
    }
    set known 0
    foreach {pattern expression} $new_expressions {
      if {[regexp $expression $gate]} {
        set known 1
      }
    }
    if {$known} {
      incr added
    } else {
      lappend unknown $gate
    }
  }
  puts [format "clock_tree: %d of %d clock gates of the base layout, %d new gates and copies" \
    [expr {[dict size $base_gates] - [llength $gone]}] [dict size $base_gates] $added]
  if {[llength $gone] > 0} {
    miss "[llength $gone] clock gates of the base layout are gone, such as [lrange $gone 0 2]"
  }
  if {[llength $unknown] > 0} {
    miss "[llength $unknown] clock gates are neither the base layout's nor new ones, such as [lrange $unknown 0 2]"
  }
}

# INSERTION AND SKEW PER DOMAIN
foreach clock $reported {
  if {![info exists register_arrivals($clock)]} {
    miss "$clock reaches no register"
    continue
  }
  set values $register_arrivals($clock)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set all $values
  set offsets {}
  set inside 0
  if {[info exists macro_arrivals($clock)]} {
    foreach entry $macro_arrivals($clock) {
      lassign $entry pin value
      lappend all $value
      set offset [expr {$value - $mean}]
      lappend offsets $offset
      if {$offset >= [lindex $early_window 0] && $offset <= [lindex $early_window 1]} {
        incr inside
      }
    }
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "clock_tree: %-8s %5d registers %6.1f .. %6.1f ps, mean %6.1f; %2d macro pins; insertion %6.1f ps, skew %5.1f ps" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [llength $offsets] $insertion $skew]
  puts [format "clock_tree: %-8s behind clock gates: %d of %d registers, %d of %d macro pins" $clock \
    [expr {[info exists gated_registers($clock)] ? $gated_registers($clock) : 0}] [llength $values] \
    [expr {[info exists gated_macro_pins($clock)] ? $gated_macro_pins($clock) : 0}] [llength $offsets]]
  if {[llength $offsets] > 0} {
    puts [format "clock_tree: %-8s macro pins %6.1f .. %6.1f ps from the register mean, %d of %d within %.0f .. %.0f ps (aim, not judged)" \
      $clock [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $inside [llength $offsets] \
      {*}$early_window]
  }
  if {$clock ni $judged} {
    continue
  }
  if {$insertion > $insertion_limit} {
    miss [format "%s insertion %.1f ps is over %.0f ps at %s" $clock $insertion $insertion_limit $corner]
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps is over %.0f ps at %s" $clock $skew $skew_limit $corner]
  }
}

# TREE LEVELS
# Each clock is traced from its port down the nets of its tree. A cell's
# level is the number of tree cells between the port and the cell, so the
# port's buffer stands at level 0. Buffers ahead of the clock mux belong to
# the port, and a buffer behind a clock gate is below that gate. Arrivals
# are taken at each cell's output and at each sink's clock pin.
set one_level [expr {[info exists ::env(CHECK_CLOCK_GATES_ONE_LEVEL)] && $::env(CHECK_CLOCK_GATES_ONE_LEVEL) eq "1"}]
set roles {{port buffers} {root mux} {tree buffers} {clock gates} {buffers below gates} sinks {other loads}}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return "no arrival"
  }
  format "mean %6.1f, max %6.1f ps" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

proc levels_text {counts} {
  join [lmap level [lsort -integer [dict keys $counts]] {format "%d: %d" $level [dict get $counts $level]}] ", "
}

set gate_level [dict create]
foreach clock $reported {
  set sources [get_property [get_clocks $clock] sources]
  set bterm [expr {[llength $sources] == 1 ? [$block findBTerm [get_full_name $sources]] : "NULL"}]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "$clock has no port on a net of the layout to trace its tree from"
    continue
  }

  # Each net of the tree with its level, the kind of cells above it, the
  # clock gate that drives it, where one does, and the nearest gate above.
  set arrivals [dict create]
  set counts [dict create]
  set gates_by_level [dict create]
  set gate_names [dict create]
  set gate_loads [dict create]
  set below_delays {}
  set below_levels [dict create]
  set traced_sinks 0
  set visited [dict create]
  set gate_buffers [dict create]
  set series [dict create]
  set frontier [list [list [$bterm getNet] 0 port "" ""]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net level above driving_gate gate_above
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set pin [sta::db_to_sta_pin $term]
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs $output
          }
        }
        if {[$master isBlock]} {
          set role sinks
        } elseif {[dict exists $visited $inst]} {
          continue
        } elseif {[string match ICG* [$master getName]] && [[$term getMTerm] getName] eq "CLK" && [llength $outputs] == 1} {
          set role {clock gates}
        } elseif {[dict exists $register_clock_pins [get_full_name $pin]]} {
          set role sinks
        } elseif {[llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set role [dict get {port {port buffers} tree {tree buffers} gated {buffers below gates}} $above]
        } elseif {[llength $outputs] == 1} {
          set role {root mux}
        } else {
          set role {other loads}
        }
        dict incr counts "$level,$role"
        if {$role eq "sinks"} {
          incr traced_sinks
          if {$gate_above ne ""} {
            dict incr series [expr {$level - [dict get $gate_level $gate_above] - 1}]
          }
        }
        if {$driving_gate ne ""} {
          dict set gate_loads $driving_gate [expr {$role eq "sinks" ? "sinks" : $role eq "buffers below gates" ? "buffers" : "other"}] 1
        }
        if {$role in {sinks {other loads}}} {
          set value [expr {$role eq "sinks" ? [latency $pin] : ""}]
          if {$value ne ""} {
            dict lappend arrivals "$level,$role" $value
          }
          continue
        }

        dict set visited $inst 1
        set output [lindex $outputs 0]
        set value [latency [sta::db_to_sta_pin $output]]
        if {$value ne ""} {
          dict lappend arrivals "$level,$role" $value
        }
        set next_above $above
        set next_gate ""
        set next_gate_above $gate_above
        switch -- $role {
          {root mux} {
            if {$above eq "port"} {
              set next_above tree
            }
          }
          {clock gates} {
            set name [string map {\\ ""} [$inst getName]]
            dict set gate_level $name $level
            dict incr gates_by_level $level
            dict set gate_loads $name {}
            dict lappend gate_names $level $name
            set next_above gated
            set next_gate $name
            set next_gate_above $name
          }
          {buffers below gates} {
            set input [latency $pin]
            if {$value ne "" && $input ne ""} {
              lappend below_delays [expr {$value - $input}]
            }
            dict incr below_levels $level
            dict incr gate_buffers $gate_above
          }
        }
        lappend next [list [$output getNet] [expr {$level + 1}] $next_above $next_gate $next_gate_above]
      }
    }
    set frontier $next
  }

  # One line for each role at each level, from the port down
  set keys [lsort -command {apply {{a b} {
    lassign [split $a ,] level_a role_a
    lassign [split $b ,] level_b role_b
    if {$level_a != $level_b} {
      return [expr {$level_a - $level_b}]
    }
    expr {[lsearch -exact $::roles $role_a] - [lsearch -exact $::roles $role_b]}
  }}} [dict keys $counts]]
  foreach key $keys {
    lassign [split $key ,] level role
    set values [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {}}]
    puts [format "clock_tree: %-8s level %2d %-19s %5d %s, %s at %s" $clock $level $role [dict get $counts $key] \
      [expr {$role eq "sinks" ? "pins" : "cells"}] [expr {$role eq "sinks" ? "clock pin" : "output"}] [statistics $values]]
  }

  set expected [expr {([info exists register_arrivals($clock)] ? [llength $register_arrivals($clock)] : 0)
    + ([info exists macro_arrivals($clock)] ? [llength $macro_arrivals($clock)] : 0)}]
  if {$traced_sinks != $expected} {
    miss "$clock: the trace from its port reaches $traced_sinks sinks, the timer clocks $expected"
  }

  # Clock gates by level and by what their outputs drive
  if {[dict size $gates_by_level] == 0} {
    puts [format "clock_tree: %-8s no clock gate in the tree" $clock]
    continue
  }
  set gate_count [tcl::mathop::+ {*}[dict values $gates_by_level]]
  puts [format "clock_tree: %-8s %d clock gates at %d level%s (%s)" $clock $gate_count [dict size $gates_by_level] \
    [expr {[dict size $gates_by_level] == 1 ? "" : "s"}] [levels_text $gates_by_level]]

  # A unit is the first part of a gate's name below the part that all the
  # clock's gates share.
  set names [concat {*}[dict values $gate_names]]
  set shared [lrange [split [lindex $names 0] .] 0 end-1]
  foreach name $names {
    set parts [split $name .]
    set index 0
    while {$index < [llength $shared] && $index < [llength $parts] - 1 && [lindex $shared $index] eq [lindex $parts $index]} {
      incr index
    }
    set shared [lrange $shared 0 [expr {$index - 1}]]
  }
  set within [expr {[llength $shared] ? " in [join $shared .]" : ""}]
  foreach level [lsort -integer [dict keys $gate_names]] {
    set units [dict create]
    foreach name [dict get $gate_names $level] {
      dict incr units [lindex [split $name .] [llength $shared]]
    }
    puts [format "clock_tree: %-8s clock gates at level %d by unit%s: %s" $clock $level $within \
      [join [lmap unit [lsort [dict keys $units]] {format "%s %d" $unit [dict get $units $unit]}] ", "]]
  }

  # The sinks behind each gate, as found from the sinks up
  set fanouts [dict create sinks {} buffers {} both {}]
  dict for {gate loads} $gate_loads {
    set drives [expr {[dict exists $loads sinks] ? ([dict exists $loads buffers] ? "both" : "sinks") \
      : ([dict exists $loads buffers] ? "buffers" : "")}]
    if {$drives ne ""} {
      dict lappend fanouts $drives [expr {[dict exists $gate_sinks $gate] ? [llength [dict get $gate_sinks $gate]] : 0}]
    }
  }
  set parts {}
  foreach {drives label} {sinks "sinks directly" buffers "buffers alone" both "sinks and buffers"} {
    set values [dict get $fanouts $drives]
    if {[llength $values] == 0} {
      lappend parts "0 drive $label"
      continue
    }
    lappend parts [format "%d drive %s (%d .. %.1f .. %d sinks behind each)" [llength $values] $label \
      [tcl::mathfunc::min {*}$values] [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  puts [format "clock_tree: %-8s clock gates: %s" $clock [join $parts ", "]]
  if {[dict size $gate_buffers] > 0} {
    set per_gate [dict values $gate_buffers]
    set buffer_count [tcl::mathop::+ {*}$per_gate]
    puts [format "clock_tree: %-8s %d buffers below %d clock gates (%d .. %.1f .. %d each) at levels %s, delay %s (min, mean, max)" \
      $clock $buffer_count [llength $per_gate] [tcl::mathfunc::min {*}$per_gate] \
      [expr {double($buffer_count) / [llength $per_gate]}] [tcl::mathfunc::max {*}$per_gate] \
      [join [lsort -integer [dict keys $below_levels]] ", "] [expr {[llength $below_delays] == 0 ? "not timed" \
      : [format "%.1f .. %.1f .. %.1f ps" [tcl::mathfunc::min {*}$below_delays] \
      [expr {[tcl::mathop::+ {*}$below_delays] / [llength $below_delays]}] [tcl::mathfunc::max {*}$below_delays]]}]]
  } else {
    puts [format "clock_tree: %-8s no buffer below a gate" $clock]
  }
  puts [format "clock_tree: %-8s sinks behind gates by buffers between: %s" $clock [levels_text $series]]
  # The macro clock pins are asked for a lead, which the tree builds by
  # hanging their gates higher, so the rule holds the register gates alone.
  set register_gates_by_level [dict create]
  set macro_gates_by_level [dict create]
  dict for {level names} $gate_names {
    foreach name $names {
      if {[info exists macro_gates] && [dict exists $macro_gates $name]} {
        dict incr macro_gates_by_level $level
      } else {
        dict incr register_gates_by_level $level
      }
    }
  }
  puts [format "clock_tree: %-8s register clock gates at levels (%s), macro clock gates at levels (%s)" $clock \
    [levels_text $register_gates_by_level] [levels_text $macro_gates_by_level]]
  if {$one_level && $clock in $judged && [dict size $register_gates_by_level] > 1} {
    miss "$clock register clock gates hang at [dict size $register_gates_by_level] levels ([levels_text $register_gates_by_level]), not one"
  }
}

# Each new cell with its arrival, and the registers with their offset from
# the register mean of their clock, the mean that the new gate was placed to
# meet. The limits above judge them with the rest of their domain.
proc spread {values} {
  format "%6.1f .. %6.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

foreach {pattern expression} $new_expressions {
  set arrivals {}
  set offsets {}
  set gates {}
  set clocks {}
  set kind ""
  set sinks 0
  set levels [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $expression $name]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
      miss "new cell $name is not in the timing netlist"
      continue
    }
    if {[dict exists $gate_cells $name]} {
      set kind "clock gates"
      if {[dict exists $gate_level $name]} {
        dict incr levels [dict get $gate_level $name]
      }
      set pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
      incr sinks [expr {[dict exists $gate_sinks $name] ? [llength [dict get $gate_sinks $name]] : 0}]
      set value [expr {[llength $pin] == 1 ? [latency $pin] : ""}]
      if {$value eq ""} {
        continue
      }
      lappend arrivals $value
      set clock [clock_of $pin]
      if {$clock ne ""} {
        lappend clocks $clock
      }
      continue
    }
    set kind "registers"
    set pin [get_pins -quiet -of_objects $cell -filter "is_clock && direction == input"]
    if {[llength $pin] != 1} {
      miss "new cell $name has [llength $pin] clock pins"
      continue
    }
    set clock [clock_of $pin]
    set value [latency $pin]
    if {$clock eq "" || $value eq "" || ![info exists register_arrivals($clock)]} {
      continue
    }
    lappend clocks $clock
    lappend arrivals $value
    set values $register_arrivals($clock)
    lappend offsets [expr {$value - [tcl::mathop::+ {*}$values] / [llength $values]}]
    set gate [gate_of $pin]
    lappend gates [expr {$gate eq "" ? "ungated" : [regsub {_copy_\d+$} $gate {}]}]
  }
  if {[llength $arrivals] == 0} {
    miss "no new cell of the layout is $pattern"
    continue
  }
  set clocks [lsort -unique $clocks]
  if {$kind eq "clock gates"} {
    # The base's gates of the same clock at their clock pins, for the level of the new ones
    set others {}
    dict for {gate cell} $gate_cells {
      set pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
      if {[regexp $expression $gate] || [llength $pin] != 1} {
        continue
      }
      set names [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {$names eq $clocks && [set value [latency $pin]] ne ""} {
        lappend others $value
      }
    }
    set others_text [expr {[llength $others] == 0 ? "no other gate of $clocks" : [format "the other %d gates of %s %s, mean %.1f ps" \
      [llength $others] $clocks [spread $others] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]}]
    puts [format "clock_tree: new %s: %d clock gates with the copies, clock pins at %s, at tree levels (%s), %d sinks; %s" \
      $pattern [llength $arrivals] [spread $arrivals] [levels_text $levels] $sinks $others_text]
  } else {
    puts [format "clock_tree: new %s: %d registers on %s, insertion %s, %+.1f .. %+.1f ps from the register mean, %s" \
      $pattern [llength $arrivals] [join $clocks {, }] [spread $arrivals] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] [join [lsort -unique $gates] {, }]]
  }
}

# VERDICT
if {[llength $failures] == 0} {
  puts [format "CLOCK TREE PASS: %s, insertion within %.0f ps and skew within %.0f ps on %s" \
    $corner $insertion_limit $skew_limit [join $judged {, }]]
  exit 0
}
puts "CLOCK TREE FAIL: $corner, [llength $failures] misses"
exit 1
