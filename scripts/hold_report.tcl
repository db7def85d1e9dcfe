source [file join [file dirname [info script]] check_load.tcl]

set corner [check_corner hold_report]
set mode [check_env hold_report CHECK_MODE]
set def_file [check_env hold_report CHECK_DEF]
set spef_file [check_env hold_report CHECK_SPEF]
set crossing_file [check_file hold_report [check_env hold_report CHECK_CROSSINGS]]
set out_file [check_env hold_report CHECK_OUT]
puts "hold_report: $corner corner, $mode mode, $def_file, $spef_file"

check_read_liberty hold_report $corner
set block [check_read_layout hold_report $def_file]
check_read_timing hold_report $mode $spef_file

# CROSSING ENDPOINTS
# The capturing registers of the sign-off crossings list, by register name.
# A cell name adds the synthesis suffix ($_DFF_P_ and the like).
set crossing_registers [dict create]
set channel [open $crossing_file]
gets $channel header
if {![string match "mode\tfrom\tclock\tto\tclock\tentry" $header]} {
  check_error hold_report "$crossing_file does not begin with the crossings list header"
}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || [lindex $fields 3] eq ""} {
    check_error hold_report "$crossing_file line $line_number cannot be read: $line"
  }
  dict set crossing_registers [lindex $fields 3] [lindex $fields 5]
}
close $channel
if {[dict size $crossing_registers] == 0} {
  check_error hold_report "$crossing_file lists no crossing"
}

# CELL KINDS
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
if {[dict size $registers] == 0} {
  check_error hold_report "no registers found in $def_file"
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}]
}

# Cells by full name, since a name with brackets is no safe pattern.
set ref_names [dict create]
set cell_objects [dict create]
foreach cell [get_cells *] {
  dict set ref_names [get_full_name $cell] [get_property $cell ref_name]
  dict set cell_objects [get_full_name $cell] $cell
}

proc ref_of {instance_name} {
  if {[dict exists $::ref_names $instance_name]} {
    return [dict get $::ref_names $instance_name]
  }
  return ""
}

# A pin ends the fan-out search where its cell holds state or is a macro.
proc is_stop_cell {instance_name} {
  if {[dict exists $::registers $instance_name]} {
    return 1
  }
  set ref [ref_of $instance_name]
  return [expr {[lsearch -exact $::check_macros $ref] >= 0 || [string match ICG* $ref]}]
}

# ENDPOINT CLASSES
# Checked in this order, so a scan input of a synchronizer stage counts as
# scan and a register behind a macro counts by its worst path's start. A
# clock gate's test enable (SE) is scan, its enable (ENA) a class of its own.
proc endpoint_class {pin_name start_name} {
  set instance [instance_of $pin_name]
  if {$instance eq ""} {
    return [expr {[string match scan_out* $pin_name] ? "scan" : "other"}]
  }
  set pin [string range $pin_name [expr {[string length $instance] + 1}] end]
  set ref [ref_of $instance]
  if {[string match scan_lockup_* $instance] || $pin in {SI SE}} {
    return scan
  }
  if {[string match ICG* $ref] && $pin eq "ENA"} {
    return gate_enable
  }
  regsub {\$.*$} $instance {} register
  if {[dict exists $::crossing_registers $register]} {
    return crossing
  }
  if {$ref eq "fakeregfile_64x64" && [regexp {^(ren_in|raddr_in)} $pin]} {
    return fifo_read
  }
  if {[lsearch -exact $::check_macros $ref] >= 0} {
    return macro_input
  }
  set start_ref [ref_of [instance_of $start_name]]
  if {$start_ref eq "fakeregfile_64x64"} {
    return fifo_read
  }
  if {[lsearch -exact $::check_macros $start_ref] >= 0} {
    return macro_output
  }
  return other
}
set classes {macro_input macro_output fifo_read gate_enable scan crossing other}

# HOLD ENDPOINTS
# The timer gives INF where nothing is timed.
proc is_timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# One worst hold path per endpoint and clock, of which the worst counts.
set endpoint_slack [dict create]
set endpoint_start [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set pin_name [get_full_name [$path pin]]
  set slack [get_property $path slack]
  if {![is_timed $slack]} {
    check_error hold_report "hold slack at $pin_name is $slack"
  }
  if {![dict exists $endpoint_slack $pin_name] || $slack < [dict get $endpoint_slack $pin_name]} {
    dict set endpoint_slack $pin_name $slack
    dict set endpoint_start $pin_name [get_full_name [$path startpoint]]
  }
}
if {[dict size $endpoint_slack] == 0} {
  check_error hold_report "no hold path found at $corner, $mode"
}

set failing 0
set worst_slack ""
foreach class $classes {
  dict set class_count $class 0
  dict set class_worst $class ""
  dict set class_worst_pin $class ""
}
dict for {pin_name slack} $endpoint_slack {
  set class [endpoint_class $pin_name [dict get $endpoint_start $pin_name]]
  dict set endpoint_classes $pin_name $class
  dict incr class_count $class
  if {[dict get $class_worst $class] eq "" || $slack < [dict get $class_worst $class]} {
    dict set class_worst $class $slack
    dict set class_worst_pin $class $pin_name
  }
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_pin $pin_name
  }
  if {$slack < 0.0} {
    incr failing
  }
}

# HOLD BUFFERS AND DELAY CELLS
# The repair names each buffer that it inserts hold<n>. Delay cells (HB*)
# count wherever they stand.
set cell_count 0
set cell_area 0.0
set hold_cells {}
set spares {}
set spare_area 0.0
foreach kind {hold delay} {
  dict set kind_count $kind 0
  dict set kind_area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![check_is_standard_cell $master]} {
    continue
  }
  set area [check_area $master]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set master_name [regsub {_ASAP7_75t_.*$} [$master getName] {}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set kind hold
  } elseif {[regexp {^HB[0-9]} $master_name]} {
    set kind delay
  } else {
    continue
  }
  dict incr kind_count $kind
  dict set kind_area $kind [expr {[dict get $kind_area $kind] + $area}]
  lappend hold_cells [list [$inst getName] $master_name $area $kind]
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  check_error hold_report "$def_file holds no standard cells"
}

# SPARE CELLS
# Spare cells (spare_*) are left out of the standard-cell area. Each must
# have every input on a net that a tie cell alone drives, no load on its
# outputs but other spares on a spare tie cell, and no clock at its clock
# pin.
proc tie_driven {net} {
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers == 1}]
}

# Loads on a spare's output net. A spare tie cell may drive other spares.
proc spare_loads {inst net} {
  set tie [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !($tie && [string match spare_* [[$iterm getInst] getName]])} {
      incr loads
    }
  }
  return $loads
}

set spare_faults 0
foreach inst $spares {
  set faults {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![tie_driven $net]} {
      lappend faults "input $pin is not on a tie cell"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [spare_loads $inst $net] > 0} {
      lappend faults "output $pin has a load"
    }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && [llength [get_property $pin clocks]] > 0} {
      lappend faults "[get_full_name $pin] is clocked"
    }
  }
  foreach fault $faults {
    if {[incr spare_faults] <= 10} {
      puts "hold_report: MISS spare [$inst getName] $fault"
    }
  }
}

# FAN-OUT OF A HOLD CELL
# Followed through every cell that holds no state, up to the register,
# latch, clock gate or macro input pins and the output ports it reaches.
proc reached_endpoints {output_pin} {
  set endpoints {}
  set queue [list $output_pin]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend endpoints [get_full_name $port]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [instance_of [get_full_name $load]]
      if {[is_stop_cell $instance]} {
        lappend endpoints [get_full_name $load]
      } elseif {![dict exists $seen $instance]} {
        dict set seen $instance 1
        lappend queue {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
  return [lsort -unique $endpoints]
}

# Slack of the worst hold path through a pin, with the transition it takes.
proc pin_hold_slack {pin} {
  set best ""
  foreach transition {rise fall} {
    set slack [get_property $pin slack_min_$transition]
    if {[is_timed $slack] && ($best eq "" || $slack < [lindex $best 0])} {
      set best [list $slack $transition]
    }
  }
  return $best
}

# SESSION RECORDS
# One tab-separated record a line. Slacks and delays are in ps, areas in um2,
# and "-" stands where nothing is timed.
set out [open $out_file.new w]
puts $out [join [list session $corner $mode $def_file $spef_file] "\t"]
puts $out [join [list cells $cell_count [format %.4f $cell_area]] "\t"]
foreach kind {hold delay} {
  puts $out [join [list $kind [dict get $kind_count $kind] [format %.4f [dict get $kind_area $kind]]] "\t"]
}
puts $out [join [list worst [format %.2f $worst_slack] $worst_pin $failing [dict size $endpoint_slack]] "\t"]
puts $out [join [list spares [llength $spares] [format %.4f $spare_area] $spare_faults] "\t"]

# OpenSTA passes no rising edge through a gate whose SE or ENA is held at 1
# by case analysis, as scan_en is in shift, and the sinks behind such a gate
# are then untimed. The record says whether that applies in this session.
set gate_count 0
set passing_gates 0
dict for {name ref} $ref_names {
  if {[string match ICG* $ref]} {
    incr gate_count
    set arrival [get_property [get_pins -of_objects [dict get $cell_objects $name] -filter "direction == output"] \
      arrival_max_rise]
    if {[is_timed $arrival]} {
      incr passing_gates
    }
  }
}
puts $out [join [list gates $gate_count $passing_gates] "\t"]
foreach class $classes {
  set worst [dict get $class_worst $class]
  if {$worst eq ""} {
    set worst_fields {- -}
  } else {
    set worst_fields [list [format %.2f $worst] [dict get $class_worst_pin $class]]
  }
  puts $out [join [list class $class [dict get $class_count $class] {*}$worst_fields] "\t"]
}

set unreached 0
foreach cell_record $hold_cells {
  lassign $cell_record name master area kind
  # The database may keep the DEF's escapes that the timer drops.
  if {![dict exists $cell_objects $name]} {
    set name [string map {\\ ""} $name]
  }
  if {![dict exists $cell_objects $name]} {
    check_error hold_report "$name is in $def_file but not in the timing netlist"
  }
  set cell [dict get $cell_objects $name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    check_error hold_report "$name ($master) is not one cell with one input and one output"
  }
  set endpoints [reached_endpoints $output]
  if {[llength $endpoints] == 0} {
    incr unreached
  }

  # Worst endpoint reached
  set endpoint ""
  set first_of [dict create]
  set endpoint_slack_text "-"
  foreach pin_name $endpoints {
    if {[dict exists $endpoint_slack $pin_name]} {
      set slack [dict get $endpoint_slack $pin_name]
      if {$endpoint_slack_text eq "-" || $slack < $endpoint_slack_text} {
        set endpoint $pin_name
        set endpoint_slack_text $slack
      }
    }
  }
  if {$endpoint ne ""} {
    set class [dict get $endpoint_classes $endpoint]
    set endpoint_slack_text [format %.2f $endpoint_slack_text]
  } elseif {[llength $endpoints] > 0} {
    # Nothing reached is timed here: the most common class by pin, and the
    # first endpoint of that class.
    set votes [dict create]
    foreach pin_name $endpoints {
      set pin_class [endpoint_class $pin_name ""]
      dict incr votes $pin_class
      if {![dict exists $first_of $pin_class]} {
        dict set first_of $pin_class $pin_name
      }
    }
    set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set endpoint [dict get $first_of $class]
  } else {
    set endpoint "-"
    set class other
  }

  # The buffer's own delay on the transition of its worst path.
  set through [pin_hold_slack $output]
  if {$through eq ""} {
    set through_text "-"
    set delay_text "-"
  } else {
    lassign $through slack transition
    set arrival_out [get_property $output arrival_min_$transition]
    set arrival_in [get_property $input arrival_min_$transition]
    if {![is_timed $arrival_out] || ![is_timed $arrival_in]} {
      check_error hold_report "$name has hold slack $slack but no arrival at A or Y on $transition"
    }
    set delay [expr {$arrival_out - $arrival_in}]
    set through_text [format %.2f $slack]
    set delay_text [format %.2f $delay]
  }
  puts $out [join [list cell $name $master [format %.4f $area] $kind $through_text $delay_text \
    $endpoint $endpoint_slack_text $class [llength $endpoints]] "\t"]
}
puts $out [join [list end [llength $hold_cells] $unreached] "\t"]
close $out
file rename -force $out_file.new $out_file

set hold_area [expr {[dict get $kind_area hold] + [dict get $kind_area delay]}]
puts "hold_report: $passing_gates of $gate_count clock gates pass a rising edge in this session"
puts [format "hold_report: %d hold buffers and delay cells, %.1f um2 of %.1f um2 (%.2f%%), worst hold slack %.1f ps at %s" \
  [llength $hold_cells] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $worst_slack $worst_pin]
puts "HOLD REPORT DONE: $out_file"
exit 0
