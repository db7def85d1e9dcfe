source [file join [file dirname [info script]] macro_place.tcl]

# SPACING
set pin_channel 12.0             ;# between pin edges that face each other
set fifo_channel 11.64           ;# east of the FIFO column
set back_gap 1.08                ;# between pinless edges
set stack_gap 1.08               ;# between macros of one column
set centre_gap 6.0               ;# between the mark store and the flow table

# MACRO GROUPS
set fifo_a [macros_of fakeregfile_64x64 {tapa_fifo\.}]
set fifo_b [macros_of fakeregfile_64x64 {tapb_fifo\.}]
set counter_a [macros_of fakeram_256x128 {engine_a\.g_count\[}]
set counter_b [macros_of fakeram_256x128 {engine_b\.g_count\[}]
set flow_table [macros_of fakeram7_128x64 .]
set mark_store [macros_of fakeregfile_128x64 .]

# Interval macros by bank and lane.
foreach tap {a b} {
  foreach bank {0 1 2 3} {
    foreach lane {0 1} {
      set pattern [format {engine_%s\.g_bank\[%d\]\.g_lane\[%d\]\.} $tap $bank $lane]
      set macros [macros_of fakeram_256x128 $pattern]
      expect_count "tap $tap bank $bank lane $lane" $macros 1
      dict set interval $tap $bank $lane [lindex $macros 0]
    }
  }
}

expect_count "tap A FIFO" $fifo_a 3
expect_count "tap B FIFO" $fifo_b 3
expect_count "tap A counters" $counter_a 2
expect_count "tap B counters" $counter_b 2
expect_count "flow table" $flow_table 8
expect_count "mark store" $mark_store 4

# Every macro has its signal pins on its left edge and its clock pin at the
# top. Macros along the north edge are flipped, so that their clock pins are
# at the end toward the middle of the core like those of the south row.
set pins_west R0
set pins_east MY
set north_pins_west MX
set north_pins_east R180

# North macros stand an M4 track below the top, so that the placer's move
# onto the tracks keeps them inside the core.
set track [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]

# TAP FIFOS
# A column of three at mid-height against the side edge, by the tap's pins,
# with the pins facing the core.
lassign [macro_size [lindex $fifo_a 0]] fifo_width fifo_height
set y [expr {$core_cy - (3 * $fifo_height + 2 * $stack_gap) / 2}]
foreach west $fifo_a east $fifo_b {
  place_twins $core_lx $site_width $core_cx $west $east $core_lx $y $pins_east
  set y [expr {$y + $fifo_height + $stack_gap}]
}

# ENGINE ROWS
# Lane 0 of banks 0 to 3 and counter 0 along the north edge, lane 1 and
# counter 1 along the south edge. Banks 0 and 1, and 2 and 3, face each other
# across a pin channel, and the counter faces the centre.
lassign [macro_size [lindex $counter_a 0]] ram_width ram_height
set north_y [expr {$core_uy - $ram_height - $track}]
set south_y $core_ly
foreach lane {0 1} row_y [list $north_y $south_y] \
    east [list $north_pins_east $pins_east] west [list $north_pins_west $pins_west] {
  set x [expr {$core_lx + $fifo_width + $fifo_channel}]
  foreach bank {0 1 2 3} {
    if {$bank % 2 == 0} {
      set orientation $east
      set step [expr {$ram_width + $pin_channel}]
    } else {
      set orientation $west
      set step [expr {$ram_width + $back_gap}]
    }
    place_twins $core_lx $site_width $core_cx [dict get $interval a $bank $lane] [dict get $interval b $bank $lane] \
      $x $row_y $orientation
    set x [expr {$x + $step}]
  }
  place_twins $core_lx $site_width $core_cx [lindex $counter_a $lane] [lindex $counter_b $lane] \
    $x $row_y $east
}
set engine_end [expr {$x + $ram_width}]

# MARK STORE
# A row of four along the north edge in the centre, in two pairs that face
# each other across pin channels.
lassign [macro_size [lindex $mark_store 0]] mark_width mark_height
set y [expr {$core_uy - $mark_height - $track}]
set x [expr {$core_cx - $back_gap / 2 - 2 * $mark_width - $pin_channel}]
place_twins $core_lx $site_width $core_cx [lindex $mark_store 0] [lindex $mark_store 3] $x $y $north_pins_east
set x [expr {$x + $mark_width + $pin_channel}]
place_twins $core_lx $site_width $core_cx [lindex $mark_store 1] [lindex $mark_store 2] $x $y $north_pins_west

# FLOW TABLE
# Two columns of four below the mark store, ways 0 to 3 west and 4 to 7 east,
# facing each other across the centre line.
lassign [macro_size [lindex $flow_table 0]] table_width table_height
set x [expr {$core_cx - $pin_channel / 2 - $table_width}]
set y [expr {$core_uy - $mark_height - $centre_gap - $table_height}]
foreach way {0 1 2 3} {
  place_twins $core_lx $site_width $core_cx [lindex $flow_table $way] [lindex $flow_table [expr {$way + 4}]] \
    $x $y $pins_east
  set y [expr {$y - $table_height - $stack_gap}]
}

# CHECKS
set centre_width [expr {2 * ($core_cx - $engine_end)}]
puts [format "macros: engine rows end %.2f um from the west edge, centre %.2f um wide" \
  [expr {$engine_end - $core_lx}] $centre_width]
if {$centre_width < 2 * $table_width + $pin_channel} {
  utl::error FLW 912 "macros: the centre is too narrow for the flow table"
}
check_placed_macros
