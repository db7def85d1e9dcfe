source [file join [file dirname [info script]] views_load.tcl]

set part [check_env views VIEWS_PART]
set database [check_file views [check_env views VIEWS_DATABASE]]
if {[catch {read_db $database} message]} {
  check_error views "$database could not be read: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $views_design} {
  check_error views "$database holds [$block getName], not $views_design"
}
puts "views: $part from $database"

# LEF ABSTRACT
# Every layer in use is blocked over the whole die. The blockage is kept on
# M1 to M8, which hold the signal wiring and the block's own straps. M9 holds
# only the supply pins, so it gets no blockage over them, and the implant
# layers are left out because a parent never routes there.
proc write_lef {block lef_file} {
  set supply_boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $supply_boxes] == 0} {
    check_error views "no supply pin on M9"
  }

  # Any M9 strap outside the supply pins would lose its blockage. Signal
  # routing ends at M7.
  set straps 0
  set stray 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        incr straps
        set inside 0
        foreach pin $supply_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr stray
        }
      }
    }
  }
  if {$stray > 0} {
    check_error views "$stray shapes on M9 lie outside the supply pins"
  }

  set full_file $lef_file.all_layers
  write_abstract_lef -bloat_occupied_layers $full_file
  set kept_layers {M1 M2 M3 M4 M5 M6 M7 M8}
  set input [open $full_file]
  set output [open $lef_file w]
  set in_obstruction 0
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set keep [expr {$layer in $kept_layers}]
    }
    if {!$in_obstruction || $keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $full_file
  puts "views: wrote $lef_file, $straps straps on M9 inside [llength $supply_boxes] supply pin shapes"
}

# STANDALONE SDC
# The mode's constraints are read at every corner with its extraction, as
# after the clock tree, so that each port delay names the register nearest
# the mean clock arrival at all three corners. The written file holds every
# constraint with its objects resolved, and needs no other file.
proc write_mode_sdc {} {
  set sdc_file [check_file views [check_env views VIEWS_SDC]]
  set output [check_env views VIEWS_OUT]
  views_read_corners
  views_read_extraction [check_env views VIEWS_SPEF_DIR]
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    check_error views "$sdc_file could not be read: $message"
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $output
  puts "views: wrote $output from $sdc_file"

  # The worst slacks, which the read-back must find again on the netlist.
  set slacks [views_worst_slacks]
  set report [open [check_env views VIEWS_REPORT] w]
  puts $report $slacks
  close $report
  puts "views: worst slacks $slacks"
}

# LIBERTY VIEW OF ONE CORNER
# One corner is loaded, because with several the fast view takes the slow
# clock-to-output. The constraints have no driving cell on the inputs, whose
# delay the model would otherwise count into every arc, clock port included.
# Port delays take no part in the model, so they are read as before the tree
# and count from the clock edge at the port.
proc write_liberty {} {
  set corner [check_corner views]
  set library [check_env views VIEWS_LIBRARY]
  set sdc_file [check_file views [check_env views VIEWS_SDC]]
  set output [check_env views VIEWS_OUT]
  set report [check_env views VIEWS_REPORT]
  check_read_liberty views $corner
  read_spef [check_file views [check_env views VIEWS_SPEF]]
  set ::clock_tree_built 0
  if {[catch {read_sdc $sdc_file} message]} {
    check_error views "$sdc_file could not be read: $message"
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $library -cell_name $::views_design $output
  puts "views: wrote $output, library $library, at $corner from $sdc_file"

  # BLOCK TIMING AT THE PORTS
  # The worst path of each port, late and early, as the read-back check
  # compares it with the view.
  file delete $report
  foreach port [get_ports *] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      report_checks $side $port -path_delay $delay -format json -digits 6 >> $report
    }
  }
  puts "views: wrote the block's port paths at $corner to $report"
}

switch $part {
  lef {
    write_lef $block [check_env views VIEWS_OUT]
  }
  sdc {
    write_mode_sdc
  }
  liberty {
    write_liberty
  }
  default {
    check_error views "VIEWS_PART is $part, not lef, sdc or liberty"
  }
}
