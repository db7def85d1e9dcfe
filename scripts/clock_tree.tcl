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
    puts [format "clock_tree: new %s: %d clock gates with the copies, clock pins at %s, %d sinks; %s" $pattern \
      [llength $arrivals] [spread $arrivals] $sinks $others_text]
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
