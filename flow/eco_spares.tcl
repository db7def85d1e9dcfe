# GROUP CONTENT
# Every group holds the same cells, RVT at the smallest size allowed, with
# their inputs on a tie cell of the group and their outputs left open. The
# flops' clock, data, scan input and scan enable are tied low too, so they
# stand off the chains and the clock trees.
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
set spare_group_area 0.0
foreach master_name [concat [dict values $spare_mix] [list $tie_low]] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "spares: no master $master_name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      utl::error FLW 991 "spares: $master_name is on the dont-use list ($pattern)"
    }
  }
  set spare_group_area [expr {$spare_group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# GRID
# One group every 50 um in both directions, centred on the core. A point on
# a macro or its halo is moved to the nearest point beside it, because the
# macros take about half of the core and a grid that left those points out
# would hold well under half a percent of the cell area.
set spare_pitch 50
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

# The nearest free point to the edges of the boxes that hold (x, y), or ""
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
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance && [spare_is_free $cx $cy $core $keep_out $edge_gap]} {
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
set spare_moved 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {round($center_y + ($row - ($rows - 1) / 2.0) * $pitch_dbu)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($center_x + ($column - ($columns - 1) / 2.0) * $pitch_dbu)}]
    set point [spare_free_point $x $y $core $keep_out $edge_gap]
    if {$point eq ""} {
      utl::error FLW 992 "spares: no free point near grid point r${row}c$column"
    }
    if {$point ne [list $x $y]} {
      incr spare_moved
    }
    lappend spare_grid [concat [list "r${row}c$column"] $point]
  }
}
set spare_group_count [llength $spare_grid]
set spare_area [expr {$spare_group_count * $spare_group_area}]
puts [format "spares: %d groups on a %d um grid, %d of them moved off a macro, %.2f um2 each, %.1f um2 in all (%.2f%% of %.1f um2)" \
  $spare_group_count $spare_pitch $spare_moved $spare_group_area $spare_area [expr {100.0 * $spare_area / $start_area}] $start_area]

# GROUPS
# Spare gates and ties are dont_touch. The flops are not, since a
# dont_touch flop stops the tree builder of a later run.
foreach point $spare_grid {
  lassign $point group x y
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] "spare_${group}_tielo"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm $tie_low_pin] connect $low
  set members [list $tie]
  foreach {cell master_name} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$cell"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set flop [eco_is_flop $inst]
    set eco_spare([$inst getName]) [expr {!$flop}]
    $inst setDoNotTouch [expr {!$flop}]
  }
  set spare_members($group) $members
}
global_connect
eco_legalize

# TABLE
# One line a group: its name, the middle of its cells after legalizing, its
# area and its cells.
set spare_table [open [file join $::env(WORK_HOME) spare_cells.csv] w]
puts $spare_table "group,x_um,y_um,area_um2,cells"
foreach point $spare_grid {
  set group [lindex $point 0]
  set xs {}
  set ys {}
  set cells {}
  foreach inst $spare_members($group) {
    lassign [eco_center $inst] x y
    lappend xs $x
    lappend ys $y
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
  puts $spare_table [format "%s,%.2f,%.2f,%.2f,%s" $group \
    [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] \
    $spare_group_area [join $cells {; }]]
}
close $spare_table
