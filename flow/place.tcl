set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFER ROOM
# Every macro input may need about five hold buffers once the tree is built.
# A strip along each pin edge, beyond the rows' halo, is kept at half density
# in global placement, and its free half takes those buffers later. The
# strips are taken out again after global placement, because the legalizer
# counts a cell under them as an error.
set buffers_per_input 5
set strip_density 50
set halo_dbu [expr {int(round($::env(FLOW_MACRO_HALO) * $dbu))}]
set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set width [expr {$inputs * $buffers_per_input * $buffer_area / $height / (1 - $strip_density / 100.0)}]
  set width_dbu [expr {$halo_dbu + int(ceil($width * $dbu))}]
  if {[$inst getOrient] in {R0 MX}} {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $width_dbu}] [$box yMin] \
      [$box xMin] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + $width_dbu}] [$box yMax]]
  }
  $strip setSoft
  $strip setMaxDensity $strip_density
}

# ENGINE BAND BEHIND BACK-TO-BACK MACROS
# Between the engine rows, the band behind two macros that stand back to
# back has no pin channel above or below it. The range logic that joins the
# channels on either side gathered there at full density and overflowed the
# global route, so the band over each such pair is kept at lower density in
# global placement. The strips go with the others after it.
set band_density 20
set core [$block getCoreArea]
set south_row {}
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set back_gap_dbu [expr {int(round(2.0 * $dbu))}]
set south_row [lsort -integer -index 0 $south_row]
set bands 0
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  lassign $left left_x0 left_x1 band_bottom
  lassign $right right_x0 right_x1
  if {$right_x0 - $left_x1 > $back_gap_dbu} {
    continue
  }
  set band [odb::dbBlockage_create $block $left_x0 $band_bottom $right_x1 $band_top]
  $band setSoft
  $band setMaxDensity $band_density
  incr bands
  puts [format "place: band %.2f .. %.2f um kept at %d%%" [expr {double($left_x0) / $dbu}] \
    [expr {double($right_x1) / $dbu}] $band_density]
}
if {$bands != $::env(FLOW_ENGINE_BANDS)} {
  utl::error FLW 917 "place: found $bands back-to-back macro pairs in the south row, $::env(FLOW_ENGINE_BANDS) expected"
}

# FLOW TABLE COLUMNS
# The rows that end at an edge of the flow table's columns reach their last
# M5 strap up to one strap pitch away, so the M1 and M2 rails there end in a
# stub. The hash unit's XOR trees gathered on those stubs, at the outer edges
# and in the channel between the columns, and the flow's drop analysis read
# up to 3.65% there. Columns that face each other across a pin channel form
# one group, and the rows from one strap pitch west of a group to one strap
# pitch east of it are kept at low density in global placement.
set stub_density 30
set stub_width [expr {int(round(5.4 * $dbu))}]
set facing_dbu [expr {int(round(13.0 * $dbu))}]   ;# a pin channel and a little more
set table_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend table_boxes [$inst getBBox]
  }
}
if {[llength $table_boxes] != 8} {
  utl::error FLW 918 "place: found [llength $table_boxes] flow table macros, 8 expected"
}
set groups {}
set group_end -Inf
foreach item [lsort -integer -index 0 [lmap box $table_boxes {list [$box xMin] $box}]] {
  lassign $item box_x0 box
  if {$box_x0 - $group_end > $facing_dbu} {
    lappend groups {}
  }
  lset groups end [concat [lindex $groups end] [list $box]]
  set group_end [expr {max($group_end, [$box xMax])}]
}
foreach group $groups {
  set table_x0 [tcl::mathfunc::min {*}[lmap box $group {$box xMin}]]
  set table_x1 [tcl::mathfunc::max {*}[lmap box $group {$box xMax}]]
  set table_y0 [tcl::mathfunc::min {*}[lmap box $group {$box yMin}]]
  set table_y1 [tcl::mathfunc::max {*}[lmap box $group {$box yMax}]]
  set strip [odb::dbBlockage_create $block [expr {$table_x0 - $stub_width}] $table_y0 \
    [expr {$table_x1 + $stub_width}] $table_y1]
  $strip setSoft
  $strip setMaxDensity $stub_density
  puts [format "place: flow table rows %.2f .. %.2f um kept at %d%%" \
    [expr {double($table_x0 - $stub_width) / $dbu}] [expr {double($table_x1 + $stub_width) / $dbu}] $stub_density]
}
