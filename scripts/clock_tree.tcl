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

set register_count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_names [get_full_name $cell]] || [is_clock_gate $cell]} {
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

# VERDICT
if {[llength $failures] == 0} {
  puts [format "CLOCK TREE PASS: %s, insertion within %.0f ps and skew within %.0f ps on %s" \
    $corner $insertion_limit $skew_limit [join $judged {, }]]
  exit 0
}
puts "CLOCK TREE FAIL: $corner, [llength $failures] misses"
exit 1
