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
