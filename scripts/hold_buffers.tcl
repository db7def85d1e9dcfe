source [file join [file dirname [info script]] check_load.tcl]

set limit_pct 6.0
set corner [check_corner hold_buffers]
set mode [check_env hold_buffers CHECK_MODE]
set def_file [check_env hold_buffers CHECK_DEF]
set spef_file [check_env hold_buffers CHECK_SPEF]
puts "hold_buffers: $corner corner, $mode mode, $def_file, $spef_file"

check_read_liberty hold_buffers $corner
set block [check_read_layout hold_buffers $def_file]
check_read_timing hold_buffers $mode $spef_file

# HOLD BUFFERS AND DELAY CELLS
# The repair names each buffer that it inserts for hold hold<n>. Delay cells
# (HB*) count wherever they stand, since the repair also uses them to buffer
# ports and long wires.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set delay_count 0
set delay_area 0.0
set hold_masters {}
set delay_names {}
set spares {}
set spare_area 0.0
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
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  } elseif {[regexp {^HB[0-9]} $master_name]} {
    incr delay_count
    set delay_area [expr {$delay_area + $area}]
    if {![regexp {^[A-Za-z]+[A-Za-z_]*[A-Za-z]} [$inst getName] prefix]} {
      set prefix unnamed
    }
    dict incr delay_names $prefix
  }
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  check_error hold_buffers "$def_file holds no standard cells"
}

proc counts {counts} {
  if {[dict size $counts] == 0} {
    return "none"
  }
  set words {}
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $counts]
  foreach {key count} [lrange $sorted 0 11] {
    lappend words "$key $count"
  }
  if {[llength $sorted] > 12} {
    lappend words "[expr {[llength $sorted] / 2 - 6}] more kinds"
  }
  return [join $words ", "]
}

set total_count [expr {$hold_count + $delay_count}]
set total_area [expr {$hold_area + $delay_area}]
set share_pct [expr {100.0 * $total_area / $cell_area}]
puts [format "hold_buffers: standard cells %d, %.1f um2 (no macros, taps, end caps, fill or decap)" \
  $cell_count $cell_area]
puts [format "hold_buffers: hold buffers (hold<n>) %d, %.1f um2 (%s)" $hold_count $hold_area \
  [counts $hold_masters]]
puts [format "hold_buffers: delay cells under other names %d, %.1f um2 (%s)" $delay_count $delay_area \
  [counts $delay_names]]
puts [format "hold_buffers: together %d, %.1f um2, %.2f%% of standard-cell area, limit %.1f%%" \
  $total_count $total_area $share_pct $limit_pct]

# SPARE CELLS
# Spare cells (spare_*) are left out of the standard-cell area above. Each
# must have every input on a net that a tie cell alone drives, no load on
# its outputs but other spares on a spare tie cell, and no clock at its
# clock pin.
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
      puts "hold_buffers: MISS spare [$inst getName] $fault"
    }
  }
}

# HOLD BUFFERS BEFORE CLOCK GATE ENABLES
# Traced back from the ENA pin of every clock gate through cells that hold no
# state. Reported beside the total, not judged on its own.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set gate_count 0
set passing_gates 0
set gate_cells [dict create]
foreach cell [get_cells *] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  incr gate_count
  set arrival [get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    incr passing_gates
  }
  set queue [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set source [get_cells -of_objects $driver]
      set name [get_full_name $source]
      set ref [get_property $source ref_name]
      if {[dict exists $seen $name] || [dict exists $registers $name] || [string match ICG* $ref]
          || [lsearch -exact $::check_macros $ref] >= 0} {
        continue
      }
      dict set seen $name 1
      if {[regexp {^hold[0-9]+$} $name] || [string match HB* $ref]} {
        dict set gate_cells $name [check_area [[sta::sta_to_db_inst $source] getMaster]]
      }
      lappend queue {*}[get_pins -of_objects $source -filter "direction == input"]
    }
  }
}
set gate_area 0.0
foreach area [dict values $gate_cells] {
  set gate_area [expr {$gate_area + $area}]
}
puts [format "hold_buffers: before clock gate enables %d, %.1f um2, on the enables of %d clock gates" \
  [dict size $gate_cells] $gate_area $gate_count]
# OpenSTA passes no rising edge through a gate whose SE or ENA is held at 1
# by case analysis, as scan_en is in shift. The slack below then leaves out
# the sinks behind such a gate.
puts "hold_buffers: $passing_gates of $gate_count clock gates pass a rising edge in this session"
if {$passing_gates < $gate_count} {
  puts "hold_buffers: the hold slack below leaves out the sinks behind [expr {$gate_count - $passing_gates}] clock gates"
}

# HOLD SLACK AT THIS CORNER
# Reported beside the area, because the repair worked at the fast corner and
# the buffers it left serve the other corners too. The slack itself is the
# sign-off command's to judge.
set worst_paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_paths] == 0} {
  check_error hold_buffers "no hold path found at $corner, $mode"
}
set worst_slack [worst_slack -min]
set worst_endpoint [get_full_name [[lindex $worst_paths 0] pin]]
set failing [llength [find_timing_paths -path_delay min -slack_max -0.001 -group_path_count 1000000 \
  -endpoint_path_count 1]]
puts [format "hold_buffers: worst hold slack at %s, %s: %.1f ps at %s, %d endpoints below 0" $corner $mode \
  $worst_slack $worst_endpoint $failing]

if {[llength $spares] > 0} {
  puts [format "hold_buffers: spare cells %d, %.1f um2, left out of the standard-cell area, %d faults" \
    [llength $spares] $spare_area $spare_faults]
}

# VERDICT
if {$share_pct < $limit_pct && $spare_faults > 0} {
  puts [format "HOLD BUFFERS FAIL: %d faults of spare cells, %.2f%% of standard-cell area at %s, %s (limit %.1f%%), worst hold slack %.1f ps" \
    $spare_faults $share_pct $corner $mode $limit_pct $worst_slack]
  exit 1
}
if {$share_pct < $limit_pct} {
  puts [format "HOLD BUFFERS PASS: %.2f%% of standard-cell area at %s, %s (limit %.1f%%), worst hold slack %.1f ps" \
    $share_pct $corner $mode $limit_pct $worst_slack]
  exit 0
}
puts [format "HOLD BUFFERS FAIL: %.2f%% of standard-cell area at %s, %s is over %.1f%%, worst hold slack %.1f ps" \
  $share_pct $corner $mode $limit_pct $worst_slack]
exit 1
