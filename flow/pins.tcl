set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set die_cx [expr {($die_lx + $die_ux) / 2}]
set die_cy [expr {($die_ly + $die_uy) / 2}]

# Pins are 0.432 um apart, nine M4 or M5 tracks, which leaves room for a via
# and a jog beside every pin.
set pin_pitch 0.432

proc bus_bits {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Places the pins in list order, centred on the given point, from south to
# north on a side edge (M4) and from west to east on the others (M5).
proc place_edge_pins {edge edge_position centre pitch pins} {
  set position [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  foreach pin $pins {
    if {$edge in {west east}} {
      place_pin -pin_name $pin -layer M4 -location [list $edge_position $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M5 -location [list $position $edge_position] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# TAP PINS ON THE SIDE EDGES
# The tap pins stand at the middle of the side edges, or, where a row of
# macros takes the north part of each side edge, start at the core's south
# edge, so that most of them face the rows below it.
set tap_a_pins [concat [bus_bits tapa_desc 191 0] {tapa_valid tapa_ready tapa_rst_n tapa_clk}]
set tap_b_pins [concat [bus_bits tapb_desc 191 0] {tapb_valid tapb_ready tapb_rst_n tapb_clk}]
switch -- $::env(FLOW_TAP_PINS) {
  centre {
    set tap_centre $die_cy
  }
  south {
    set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set tap_centre [expr {$core_ly + $pin_pitch * ([llength $tap_a_pins] - 1) / 2.0}]
  }
  default {
    utl::error FLW 903 "pins: FLOW_TAP_PINS is $::env(FLOW_TAP_PINS), not centre or south"
  }
}

# TAP A, WEST EDGE
place_edge_pins west $die_lx $tap_centre $pin_pitch $tap_a_pins

# TAP B, EAST EDGE
place_edge_pins east $die_ux $tap_centre $pin_pitch $tap_b_pins

# EVENTS, SOUTH CENTRE
place_edge_pins south $die_ly $die_cx $pin_pitch [concat \
  [bus_bits evt_tdata 127 0] \
  {evt_tvalid evt_tready core_rst_n core_clk}]

# RING AND SCAN, NORTH CENTRE
place_edge_pins north $die_uy $die_cx $pin_pitch [concat \
  [bus_bits scan_in 15 0] \
  {scan_clk scan_mode scan_en} \
  [bus_bits scan_out 15 0] \
  [bus_bits ring_in_data 7 0] \
  {ring_in_frame ring_clk ring_rst_n ring_out_frame} \
  [bus_bits ring_out_data 7 0]]

# Every port must have a place by now.
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 902 "pins: ports without a place: $unplaced"
}
