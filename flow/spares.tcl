set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENT
# The mix, pitch and rules of the ECO stage's spare groups (eco_spares.tcl),
# placed here once the chains are stitched, so that no spare flop joins a
# chain, and before the clock tree, which never sees their tied clocks.
set spare_mix {
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}
set tie_low TIELOx1_ASAP7_75t_R
set tie_low_pin L
set spare_pitch 50

set group_area 0.0
foreach master_name [concat [dict values $spare_mix] [list $tie_low]] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "spares: no master $master_name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      utl::error FLW 931 "spares: $master_name is on the dont-use list ($pattern)"
    }
  }
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# GRID
# One group every 50 um both ways, centred on the core. A point on a macro
# or its halo goes to the nearest free point beside it.
set core [$block getCoreArea]
set halo [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
set edge_gap [expr {2 * $dbu}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_is_free {x y core keep_out edge_gap} {
  if {$x < [$core xMin] + $edge_gap || $x > [$core xMax] - $edge_gap
      || $y < [$core yMin] + $edge_gap || $y > [$core yMax] - $edge_gap} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc spare_free_point {x y core keep_out edge_gap} {
  set candidates [list [list $x $y]]
  set gap [expr {2 * $edge_gap}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend candidates [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y] \
        [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]
    }
  }
  set best ""
  set best_distance Inf
  foreach candidate $candidates {
    lassign $candidate candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance && [spare_is_free $candidate_x $candidate_y $core $keep_out $edge_gap]} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set pitch_dbu [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch_dbu))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch_dbu))}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spare_grid {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {round($center_y + ($row - ($rows - 1) / 2.0) * $pitch_dbu)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($center_x + ($column - ($columns - 1) / 2.0) * $pitch_dbu)}]
    set point [spare_free_point $x $y $core $keep_out $edge_gap]
    if {$point eq ""} {
      utl::error FLW 932 "spares: no free point near grid point r${row}c$column"
    }
    if {$point ne [list $x $y]} {
      incr moved
    }
    lappend spare_grid [concat [list "r${row}c$column"] $point]
  }
}

# GROUPS
# Every input is on the group's tie cell and every output is left open. The
# cells of a group stand on the grid point and are legalized with the rest.
# Gates and ties are dont_touch, so that repair leaves them; the flops are
# not, since a dont_touch flop stops the tree builder.
foreach point $spare_grid {
  lassign $point group x y
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] "spare_${group}_tielo"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm $tie_low_pin] connect $low
  set group_cells [list $tie]
  foreach {cell master_name} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$cell"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend group_cells $inst
  }
  foreach inst $group_cells {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch [expr {![regexp {^SDF} [[$inst getMaster] getName]]}]
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set spare_area [expr {[llength $spare_grid] * $group_area}]
puts [format "spares: %d groups on a %d um grid, %d of them moved off a macro, %.2f um2 each, %.1f um2 in all (%.2f%% of %.1f um2)" \
  [llength $spare_grid] $spare_pitch $moved $group_area $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
