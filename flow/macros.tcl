set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set core_cy [expr {($core_ly + $core_uy) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

# SPACING
set pin_channel 12.0             ;# between pin edges that face each other
set fifo_channel 11.64           ;# east of the FIFO column
set back_gap 1.08                ;# between pinless edges
set stack_gap 1.08               ;# between macros of one column
set centre_gap 6.0               ;# between the mark store and the flow table

# MACRO GROUPS
# Each group is found by its master and by a pattern on the path of its
# unit, and sorted by name, so that the generate indices give the order.
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc expect_count {name macros count} {
  if {[llength $macros] != $count} {
    utl::error FLW 911 "macros: $name has [llength $macros] macros, $count expected"
  }
}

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

# PLACEMENT
# A macro's x snaps down to the site grid, and the placer then moves it by
# less than a track so that its M4 pins lie on tracks. A west macro and its
# east twin are mirrored about the vertical centre line.
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The register files leave M4 open for 0.1 um along their pin edge, and their
# supply stripes stop 48 nm short of it. Where an M5 track crosses a pin, the
# router's via pad lands beside a stripe end and breaks the M4 spacing rules,
# as it did at every east-facing mark store macro. Such a macro is moved by
# whole sites until the nearest M5 track lies just outside its pin edge, as
# at the west-facing ones.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] ::m5_origin ::m5_count ::m5_step
set ::pin_track_reach 6          ;# nm, outside the pin edge

proc open_pin_edge {master} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] == 0} {
      return 0
    }
  }
  return 1
}

proc track_outside {edge_dbu east} {
  set offset [expr {($edge_dbu - $::m5_origin) % $::m5_step}]
  set distance [expr {$east ? ($offset == 0 ? 0 : $::m5_step - $offset) : $offset}]
  return [expr {$distance > 0 && $distance <= $::pin_track_reach}]
}

proc place_one {origin_x site_width inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set x [expr {$origin_x + floor(($x - $origin_x) / $site_width + 1e-6) * $site_width}]
  if {[open_pin_edge $master]} {
    set east [expr {$orientation in {MY R180}}]
    set width [$master getWidth]
    set core [[ord::get_db_block] getCoreArea]
    set chosen ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
      set candidate [expr {$x + $step * $site_width}]
      set low [expr {round($candidate * $dbu)}]
      if {$low < [$core xMin] || $low + $width > [$core xMax]} {
        continue
      }
      set edge [expr {$low + ($east ? $width : 0)}]
      if {[track_outside $edge $east]} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      utl::error FLW 915 "macros: no site puts an M5 track outside the pins of [$inst getName]"
    }
    set x $chosen
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

proc place_twins {origin_x site_width axis west_inst east_inst x y orientation} {
  set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orientation]
  set width [lindex [macro_size $west_inst] 0]
  place_one $origin_x $site_width $west_inst $x $y $orientation
  place_one $origin_x $site_width $east_inst [expr {2 * $axis - $x - $width}] $y $mirrored
}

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
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    utl::error FLW 913 "macros: [$inst getName] was not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    utl::error FLW 914 "macros: [$inst getName] reaches outside the core"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![open_pin_edge $master]} {
    continue
  }
  set east [expr {[$inst getOrient] in {MY R180}}]
  set box [$inst getBBox]
  set edge [expr {$east ? [$box xMax] : [$box xMin]}]
  if {![track_outside $edge $east]} {
    utl::error FLW 916 "macros: an M5 track crosses the pins of [$inst getName]"
  }
}
