source [file join [file dirname [info script]] macro_place.tcl]

# SPACING
set pin_channel 12.0             ;# between pin edges that face each other
set fifo_channel 11.64           ;# east of the FIFO files
set back_gap 1.08                ;# between pinless edges
set stack_gap 1.08               ;# between macros of one column
set side_gap 2.7                 ;# between a side edge and the row
set south_strip 2.7              ;# between the south edge and the band's macros

# MACRO GROUPS
set fifo_a [macros_of fakeregfile_64x64 {tapa_fifo\.}]
set fifo_b [macros_of fakeregfile_64x64 {tapb_fifo\.}]
set counter_a [macros_of fakeram_256x128 {engine_a\.g_count\[}]
set counter_b [macros_of fakeram_256x128 {engine_b\.g_count\[}]
set flow_table [macros_of fakeram7_128x64 .]
set mark_store [macros_of fakeregfile_128x64 .]

# Interval macros by bank, one lane each.
foreach tap {a b} {
  foreach bank {0 1 2 3} {
    set pattern [format {engine_%s\.g_bank\[%d\]\.g_lane\[0\]\.} $tap $bank]
    set macros [macros_of fakeram_256x128 $pattern]
    expect_count "tap $tap bank $bank" $macros 1
    dict set interval $tap $bank [lindex $macros 0]
  }
}

expect_count "second lanes" [macros_of fakeram_256x128 {\.g_lane\[[1-9]}] 0
expect_count "tap A FIFO" $fifo_a 3
expect_count "tap B FIFO" $fifo_b 3
expect_count "tap A counters" $counter_a 2
expect_count "tap B counters" $counter_b 2
expect_count "flow table" $flow_table 8
expect_count "mark store" $mark_store 4

# Every macro has its signal pins on its left edge and its clock pin at the
# top. The row along the north edge is flipped, so that its clock pins are at
# the bottom, toward the band below it.
set pins_west R0
set pins_east MY
set north_pins_west MX
set north_pins_east R180

# The row stands an M4 track below the top, so that the placer's move onto
# the tracks keeps it inside the core.
set track [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]

# ENGINE ROW
# Tap A's four interval banks and two counters stand along the north edge in
# three pairs from the west edge, each pair facing a pin channel and the pairs
# back to back, with the counters toward the centre. Tap B's six mirror them. The
# row keeps a side gap from each side edge, where the tap pins above the band
# and the tap clock mux beside its port find rows.
lassign [macro_size [lindex $counter_a 0]] ram_width ram_height
set row_y [expr {$core_uy - $ram_height - $track}]
set row_a [list [dict get $interval a 0] [dict get $interval a 1] [dict get $interval a 2] \
  [dict get $interval a 3] {*}$counter_a]
set row_b [list [dict get $interval b 0] [dict get $interval b 1] [dict get $interval b 2] \
  [dict get $interval b 3] {*}$counter_b]
set x [expr {$core_lx + $side_gap}]
foreach {left right} {0 1 2 3 4 5} {
  place_twins $core_lx $site_width $core_cx [lindex $row_a $left] [lindex $row_b $left] \
    $x $row_y $north_pins_east
  place_twins $core_lx $site_width $core_cx [lindex $row_a $right] [lindex $row_b $right] \
    [expr {$x + $ram_width + $pin_channel}] $row_y $north_pins_west
  set x [expr {$x + 2 * $ram_width + $pin_channel + $back_gap}]
}
set row_end [expr {$x - $back_gap}]
set row_gap [expr {2 * ($core_cx - $row_end)}]

# BAND
# The band's macros stand a strip of rows above the south edge, so that the
# event ports and the core clock port face rows, and the clock mux stays at
# its port.
set band_y [expr {$core_ly + $south_strip}]

# TAP FIFOS
# Three files side by side in the south corner by the tap's pins. The outer
# two face each other across a pin channel, and the third stands back to back
# with the second and faces the core.
lassign [macro_size [lindex $fifo_a 0]] fifo_width fifo_height
set x $core_lx
foreach part {0 1 2} orientation [list $pins_east $pins_west $pins_east] \
    step [list $pin_channel $back_gap $fifo_channel] {
  place_twins $core_lx $site_width $core_cx [lindex $fifo_a $part] [lindex $fifo_b $part] \
    $x $band_y $orientation
  set x [expr {$x + $fifo_width + $step}]
}
set fifo_end $x

# MARK STORE
# One pair facing a pin channel on each side of the flow table, files 0 and 1
# toward tap A and their twins 3 and 2 toward tap B.
lassign [macro_size [lindex $mark_store 0]] mark_width mark_height
place_twins $core_lx $site_width $core_cx [lindex $mark_store 0] [lindex $mark_store 3] \
  $x $band_y $pins_east
set x [expr {$x + $mark_width + $pin_channel}]
place_twins $core_lx $site_width $core_cx [lindex $mark_store 1] [lindex $mark_store 2] \
  $x $band_y $pins_west
set x [expr {$x + $mark_width + $back_gap}]

# FLOW TABLE
# Four columns of two ways along the south edge, ways 0 to 3 west of the
# centre and 4 to 7 east of it. Each half is a pair of columns facing a pin
# channel, and the event queue takes the gap between the halves, by its
# ports.
lassign [macro_size [lindex $flow_table 0]] table_width table_height
foreach column {0 1} orientation [list $pins_east $pins_west] {
  set y $band_y
  foreach level {0 1} {
    set way [expr {2 * $column + $level}]
    place_twins $core_lx $site_width $core_cx [lindex $flow_table $way] \
      [lindex $flow_table [expr {$way + 6 - 4 * $column}]] $x $y $orientation
    set y [expr {$y + $table_height + $stack_gap}]
  }
  set x [expr {$x + $table_width + $pin_channel}]
}
set table_end [expr {$x - $pin_channel}]
set event_gap [expr {2 * ($core_cx - $table_end)}]
set band_top [expr {$band_y + 2 * $table_height + $stack_gap}]

# CHECKS
puts [format "macros: row %.2f .. %.2f um, gap %.2f um at the centre, band %.2f um tall below it" \
  [expr {$core_lx + $side_gap}] $row_end $row_gap [expr {$row_y - $core_ly}]]
puts [format "macros: FIFOs end at %.2f um, flow table at %.2f um, event gap %.2f um wide" \
  $fifo_end $table_end $event_gap]
if {$row_gap < $pin_channel || $event_gap < 2 * $pin_channel} {
  utl::error FLW 912 "macros: the centre is too narrow for the ring and the event queue"
}
if {$band_top + 2 * $back_gap > $row_y} {
  utl::error FLW 919 "macros: the flow table reaches the engine row"
}
check_placed_macros
