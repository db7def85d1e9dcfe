source [file join [file dirname [info script]] .. scripts check_load.tcl]

set corner [check_corner path_classes]
set mode [check_env path_classes CHECK_MODE]
set def_file [check_env path_classes CHECK_DEF]
set spef_file [check_env path_classes CHECK_SPEF]
puts "path_classes: $corner corner, $mode mode, $def_file"

check_read_liberty path_classes $corner
set block [check_read_layout path_classes $def_file]
check_read_timing path_classes $mode $spef_file
puts "path_classes: clock periods [join [lmap clock [all_clocks] {format "%s %.0f" [get_name $clock] [get_property $clock period]}] {, }] ps"
set errors {}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pin of the cell behind a path's start or end pin. A register file's
# write pins go with wclk and its read pins with rclk.
proc clock_pin_of {pin} {
  if {[get_property $pin is_clock]} {
    return $pin
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set clock_pins [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $clock_pins] > 1} {
    set port [string index [get_property $pin lib_pin_name] 0]
    foreach candidate $clock_pins {
      if {[get_property $candidate lib_pin_name] eq "${port}clk"} {
        return $candidate
      }
    }
  }
  return [lindex $clock_pins 0]
}

proc clock_arrival {pin} {
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin eq ""} {
    return "port"
  }
  set value [latency $clock_pin]
  return [expr {$value eq "" ? "none" : $value}]
}

proc pin_latency {pin} {
  set value [clock_arrival $pin]
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# Slack without lead. A capture clock that arrives later than the launch
# clock adds the difference to setup and takes it from hold, so it comes off
# setup and goes back onto hold. On read data the lead equals that
# difference, and on macro inputs its negative, so the setup of read data
# loses the lead and that of macro inputs gains it. Across clocks and from a
# lockup latch the bound ignores the clock arrival, and a port has none, so
# those paths get no figure.
proc slack_without_lead {path delay} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [clock_arrival $start]
  set capture [clock_arrival $end]
  if {"port" in [list $launch $capture]} {
    return "n/a (port)"
  }
  if {"none" in [list $launch $capture]} {
    return "n/a (no clock)"
  }
  if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
    return "n/a (crossing)"
  }
  if {[string match scan_lockup_* [get_full_name [get_cells -of_objects $start]]]} {
    return "n/a (latch)"
  }
  set skew [expr {$capture - $launch}]
  return [expr {$delay eq "max" ? [get_property $path slack] - $skew : [get_property $path slack] + $skew}]
}

proc path_ends {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [format "%s (%s) -> %s (%s)" [get_full_name $start] [pin_latency $start] [get_full_name $end] [pin_latency $end]]
}

# One line a class: worst slack, its endpoints below the margin, the path's
# ends and the clock arrival at each end, then that path's slack without
# lead and the least slack without lead among the worst paths of the
# endpoints, whose ends go to the log alone.
proc report_class {name delay arguments} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack {*}$arguments]
  if {[llength $paths] == 0} {
    puts [format "path_classes: %-6s %-26s no path" $delay $name]
    return 0
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set below 0
  set least ""
  foreach other $paths {
    if {[get_property $other slack] < 10.0} {
      incr below
    }
    set value [slack_without_lead $other $delay]
    if {[string is double -strict $value] && ($least eq "" || $value < $least)} {
      set least $value
      set least_path $other
    }
  }
  set without [slack_without_lead $path $delay]
  puts [format "path_classes: %-6s %-26s %8.1f ps  %5d ends  %4d under 10 ps  %s  without lead %s, least %s" \
    $delay $name $slack [llength $paths] $below [path_ends $path] \
    [expr {[string is double -strict $without] ? [format "%.1f ps" $without] : $without}] \
    [expr {$least eq "" ? "n/a" : [format "%.1f ps" $least]}]]
  if {$least ne ""} {
    puts [format "  least without lead %.1f ps: %s" $least [path_ends $least_path]]
  }
  return [llength $paths]
}

# MACRO GROUPS
set groups {
  interval  {fakeram_256x128 {g_bank}}
  counter   {fakeram_256x128 {g_count}}
  table     {fakeram7_128x64 {.}}
  mark      {fakeregfile_128x64 {.}}
  fifo      {fakeregfile_64x64 {.}}
}
set all_macros {}
foreach {group spec} $groups {
  lassign $spec master pattern
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  dict set macro_cells $group $cells
  lappend all_macros {*}$cells
}

# A register file's write pins start with w and its read pins with r.
proc macro_inputs {cells pattern} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock] && [string match $pattern [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set registers [all_registers -edge_triggered -cells]
set register_data [all_registers -edge_triggered -data_pins]

# CLOCKS
foreach clock [all_clocks] {
  report_class "setup to [get_name $clock]" max [list -to $clock]
}
foreach clock [all_clocks] {
  report_class "hold to [get_name $clock]" min [list -to $clock]
}

# MACRO INPUTS AND OUTPUTS
foreach group [dict keys $macro_cells] {
  set cells [dict get $macro_cells $group]
  if {[llength $cells] == 0} {
    continue
  }
  foreach delay {max min} {
    if {$group in {mark fifo}} {
      report_class "$group write inputs" $delay [list -to [macro_inputs $cells w*]]
      report_class "$group read inputs" $delay [list -to [macro_inputs $cells r*]]
    } else {
      report_class "$group inputs" $delay [list -to [macro_inputs $cells *]]
    }
    report_class "$group outputs" $delay [list -from $cells]
  }
}

# CLOCK GATE ENABLES
# Setup and hold to the ENA pin of every gate, and of the FIFO read-port gates
# alone, whose enable comes from the issue logic at the centre.
set gate_enables {}
set fifo_read_enables {}
set passing_gates 0
foreach cell [get_cells *] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    incr passing_gates
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  lappend gate_enables $enable
  if {[string match *_fifo.*u_read_gate* [get_full_name $cell]]} {
    lappend fifo_read_enables $enable
  }
}
# OpenSTA passes no rising edge through a gate whose SE or ENA is held at 1
# by case analysis, as scan_en is in shift, and the sinks behind such a gate
# are then untimed. The count says whether that applies in this session.
puts [format "path_classes: %d clock gates, %d of them on FIFO read ports, %d pass a rising edge in this session" \
  [llength $gate_enables] [llength $fifo_read_enables] $passing_gates]
if {$passing_gates < [llength $gate_enables]} {
  puts "path_classes: the sinks behind [expr {[llength $gate_enables] - $passing_gates}] clock gates are untimed in this session"
}
foreach delay {max min} {
  if {[llength $gate_enables] > 0} {
    report_class "gate enables" $delay [list -to $gate_enables]
  }
  if {[llength $fifo_read_enables] > 0} {
    report_class "fifo read gate enables" $delay [list -to $fifo_read_enables]
  }
}

# SCAN AND LOCKUP LATCHES
set scan_inputs [get_pins -quiet -of_objects $registers -filter "lib_pin_name == SI"]
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_inputs] > 0} {
  report_class "scan inputs" min [list -to $scan_inputs]
  report_class "scan inputs" max [list -to $scan_inputs]
}
if {[llength $lockups] > 0} {
  report_class "lockup inputs" min [list -to [get_pins -of_objects $lockups -filter "direction == input"]]
  report_class "from lockups" min [list -from $lockups]
  report_class "from lockups" max [list -from $lockups]
}

# CROSSINGS
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] eq [get_name $capture]} {
      continue
    }
    report_class "[get_name $launch] to [get_name $capture]" max [list -from $launch -to $capture]
  }
}

# REGISTER TO REGISTER
# Paths from the flops of each group to the data pins of every flop, with
# no macro or port at either end. Engine cycles 7 and 8 are the flops named
# *_s7 and *_s8 in both tap engines. A flop joins the first group that
# matches it, and every group must hold flops at every level. Spare flops
# join none.
set register_groups {
  "engine cycle 7"      {(^|\.)u_engine_[ab]\.[^.]*_s7(\[\d+\])*(\$[^.]*)?$}
  "engine cycle 8"      {(^|\.)u_engine_[ab]\.[^.]*_s8(\[\d+\])*(\$[^.]*)?$}
  "engine other"        {(^|\.)u_engine_[ab]\.}
  "unit lookup"         {(^|\.)u_lookup\.}
  "unit event_queue"    {(^|\.)u_event_queue\.}
  "unit registers"      {(^|\.)u_registers\.}
  "unit ring_bridge"    {(^|\.)u_ring_bridge\.}
  "unit ring_node"      {(^|\.)u_ring_node\.}
  "unit tapa_fifo"      {(^|\.)u_tapa_fifo\.}
  "unit tapb_fifo"      {(^|\.)u_tapb_fifo\.}
  "unit issue"          {(^|\.)u_issue\.}
  "unit init"           {(^|\.)u_init\.}
  "unit mark_store"     {(^|\.)u_mark_store\.}
  "reset synchronizers" {(^|\.)u_[a-z]+_reset(_[a-z]+)?\.}
}
set spare_pattern {(^|\.)spare_[^.]*$}

set flops {}
foreach cell $registers {
  if {[get_property $cell ref_name] ni $::check_macros} {
    lappend flops $cell
  }
}
set flop_data {}
foreach pin $register_data {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $::check_macros} {
    lappend flop_data $pin
  }
}
set group_flops [dict create]
foreach {name pattern} $register_groups {
  dict set group_flops $name {}
}
set spares 0
set unclassed {}
foreach cell $flops {
  set cell_name [get_full_name $cell]
  set found 0
  foreach {name pattern} $register_groups {
    if {[regexp $pattern $cell_name]} {
      dict lappend group_flops $name $cell
      set found 1
      break
    }
  }
  if {!$found} {
    if {[regexp $spare_pattern $cell_name]} {
      incr spares
    } else {
      lappend unclassed $cell_name
    }
  }
}
puts [format "path_classes: %d flops, %s, %d spare" [llength $flops] \
  [join [lmap {name cells} $group_flops {format "%d %s" [llength $cells] $name}] ", "] $spares]
if {[llength $unclassed] > 0} {
  lappend errors "[llength $unclassed] flops in no register group, first [lindex $unclassed 0]"
}

# A class that finds no path in the functional mode is an error. The shift
# mode leaves the sinks behind held gates untimed, as counted above.
proc report_required {name delay arguments} {
  set count [report_class $name $delay $arguments]
  if {$count == 0 && $::mode eq "func"} {
    lappend ::errors "$name: no $delay path in the functional mode"
  }
}

foreach {name cells} $group_flops {
  if {[llength $cells] == 0} {
    lappend errors "$name: no flop matches [dict get $register_groups $name]"
    continue
  }
  foreach delay {max min} {
    report_required $name $delay [list -from $cells -to $flop_data]
  }
}

# Interval read data into the range bases of cycle 7, the start-plus-length
# path of the bank select, and the paths that the range ends start
set bases {}
set base_ends {}
foreach cell [dict get $group_flops "engine cycle 7"] {
  if {[regexp {\.base_(start|end)_s7[^.]*$} [get_full_name $cell] match side]} {
    lappend bases $cell
    if {$side eq "end"} {
      lappend base_ends $cell
    }
  }
}
if {[llength [dict get $macro_cells interval]] == 0 || [llength $base_ends] == 0 || [llength $base_ends] == [llength $bases]} {
  lappend errors "cycle 7 bases: [llength [dict get $macro_cells interval]] interval macros, [llength $bases] base flops, [llength $base_ends] of them ends"
} else {
  set base_data [get_pins -of_objects $bases -filter "lib_pin_name == D"]
  foreach delay {max min} {
    report_required "interval to cycle 7 bases" $delay [list -from [dict get $macro_cells interval] -to $base_data]
    report_required "from cycle 7 base ends" $delay [list -from $base_ends -to $flop_data]
  }
}

# EVENT STALL ENDPOINTS
# The event stall flop and the stall counter's gate, with the layout's
# copies of the gate. The session stops where either is missing, or where an
# endpoint has no path in the functional mode. The shift mode holds
# evt_tready at 0, so that class has no path there.
proc stall_cells {pattern expression} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set stall_flop [stall_cells *u_event_queue.stall* {(^|\.)u_event_queue\.stall(\$[^.]*)?$}]
set stall_gate [stall_cells *u_registers.u_stall_gate.u_cell* {(^|\.)u_registers\.u_stall_gate\.u_cell(_copy_\d+)?$}]
if {[llength $stall_flop] > 1 || ([llength $stall_flop] == 0) != ([llength $stall_gate] == 0)} {
  lappend errors "found [llength $stall_flop] stall flops and [llength $stall_gate] stall gates"
}
set stall_classes [list \
  "evt_tready to stall flop" $stall_flop D [list -from [get_ports evt_tready]] \
  "stall gate enables" $stall_gate ENA {}]
foreach {name cells pin_name arguments} $stall_classes {
  if {[llength $cells] == 0} {
    lappend errors "$name: no endpoint"
    continue
  }
  set endpoint [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin_name"]
  if {[llength $endpoint] != [llength $cells]} {
    lappend errors "$name: [llength $endpoint] pins $pin_name on [lmap cell $cells {get_full_name $cell}]"
    continue
  }
  foreach delay {max min} {
    set count [report_class $name $delay [concat $arguments [list -to $endpoint]]]
    if {$count < [llength $endpoint] && $mode eq "func"} {
      lappend errors "$name: $delay paths to $count of [llength $endpoint] endpoints in the functional mode"
    }
  }
}
foreach message $errors {
  puts "path_classes: ERROR $message"
}
exit [expr {[llength $errors] > 0 ? 2 : 0}]
