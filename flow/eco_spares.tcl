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
# The grid is regular and centred on the core. A point on a macro or its
# halo is skipped. The macros take about half of the core, which leaves a
# 50 um grid well short of half a percent of the base's standard-cell area,
# so the pitch steps down from 50 um by 1 um, and the pitch whose groups
# come nearest to that share is taken.
set spare_share 0.005
set spare_pitch_start 50
set spare_pitch_least 25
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

proc spare_points {core pitch keep_out edge_gap} {
  set pitch_dbu [expr {round($pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns [expr {max(1, [$core dx] / $pitch_dbu)}]
  set rows [expr {max(1, [$core dy] / $pitch_dbu)}]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {round($center_y + ($row - ($rows - 1) / 2.0) * $pitch_dbu)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($center_x + ($column - ($columns - 1) / 2.0) * $pitch_dbu)}]
      if {$x < [$core xMin] + $edge_gap || $x > [$core xMax] - $edge_gap
          || $y < [$core yMin] + $edge_gap || $y > [$core yMax] - $edge_gap} {
        continue
      }
      set free 1
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list "r${row}c$column" $x $y]
      }
    }
  }
  return $points
}

set spare_target [expr {$spare_share * $start_area}]
set spare_miss Inf
for {set pitch $spare_pitch_start} {$pitch >= $spare_pitch_least} {incr pitch -1} {
  set points [spare_points $core $pitch $keep_out $edge_gap]
  set miss [expr {abs([llength $points] * $spare_group_area - $spare_target)}]
  if {$miss < $spare_miss} {
    set spare_miss $miss
    set spare_pitch $pitch
    set spare_grid $points
  }
}
set spare_group_count [llength $spare_grid]
set spare_area [expr {$spare_group_count * $spare_group_area}]
puts [format "spares: %d groups on a %d um grid, %.2f um2 each, %.1f um2 in all (%.2f%% of %.1f um2)" \
  $spare_group_count $spare_pitch $spare_group_area $spare_area [expr {100.0 * $spare_area / $start_area}] $start_area]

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
