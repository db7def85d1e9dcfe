source [file join [file dirname [info script]] check_load.tcl]

set def_file [check_env floorplan_check CHECK_DEF]
set floorplan_log [check_env floorplan_check CHECK_FLOORPLAN_LOG]
set block [check_read_layout floorplan_check $def_file]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "floorplan_check: $def_file"

set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "floorplan_check: MISS $message"
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# UTILIZATION AT THE START
# The floorplan script prints the figure that it sized the core from, before
# scan flops, taps and repair. Its core and macros must be this layout's.
set target_pct 62.0
set tolerance_pct 2.0
check_file floorplan_check $floorplan_log
set log [open $floorplan_log r]
set text [read $log]
close $log
if {![regexp {floorplan: (\d+) cells, ([\d.]+) um2} $text -> start_cells start_cell_area]
    || ![regexp {floorplan: (\d+) macros, ([\d.]+) um2} $text -> start_macros start_macro_area]
    || ![regexp {floorplan: core ([\d.]+) x ([\d.]+) um, [\d.]+ um2, utilization ([\d.]+)%} $text -> \
           start_width start_height start_pct]} {
  check_error floorplan_check "$floorplan_log has no floorplan figures"
}

set macro_count 0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [check_area $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [check_area $master]}]
  }
}
set start_check_pct [expr {100.0 * ($start_cell_area + $start_macro_area) / ($start_width * $start_height)}]
puts [format "floorplan_check: start %d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um, %.1f%% (printed %.1f%%)" \
  $start_cells $start_cell_area $start_macros $start_macro_area $start_width $start_height $start_check_pct $start_pct]
puts [format "floorplan_check: now %.1f um2 of cells and taps, %.1f um2 of macros, %.1f%% of the core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {abs($start_width - $core_width) > 0.01 || abs($start_height - $core_height) > 0.01} {
  miss [format "the floorplan log's core %.3f x %.3f um is not this layout's %.3f x %.3f um" \
    $start_width $start_height $core_width $core_height]
}
if {$start_macros != $macro_count || abs($start_macro_area - $macro_area) > 0.1} {
  miss "the floorplan log's $start_macros macros are not this layout's $macro_count"
}
if {abs($start_check_pct - $target_pct) > $tolerance_pct || abs($start_pct - $start_check_pct) > 0.1} {
  miss [format "utilization at the start %.1f%% is not %.0f%% +/- %.0f" $start_check_pct $target_pct $tolerance_pct]
}

# OUTLINE
# The core is sized 2:1 to the site and row grid, and the die adds the same
# margin on every side.
set core_aspect [expr {$core_width / $core_height}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "floorplan_check: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um (%.3f:1)" \
  $core_width $core_height $core_aspect [microns [$die dx]] [microns [$die dy]] $die_aspect]
if {abs($core_aspect - 2.0) > 0.01} {
  miss [format "core aspect %.3f is not 2:1 within 0.5%%" $core_aspect]
}
if {abs($die_aspect - 2.0) > 0.04} {
  miss [format "die aspect %.3f is not 2:1 within 2%%" $die_aspect]
}

# FLOW SETTINGS
set settings_file [check_file floorplan_check [file join $::check_root flow config.mk]]
set settings [open $settings_file r]
set settings_text [read $settings]
close $settings

# A setting may refer to other variables of the file, as $(NAME).
proc setting {name {depth 0}} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)\\s*$" $::settings_text -> value]} {
    check_error floorplan_check "$::settings_file does not set $name to one word"
  }
  while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value reference inner]} {
    if {$depth > 8} {
      check_error floorplan_check "$::settings_file: $name refers too deep"
    }
    set value [string map [list $reference [setting $inner [expr {$depth + 1}]]] $value]
  }
  if {[string first {$} $value] >= 0} {
    check_error floorplan_check "$::settings_file: $name is $value, which this check cannot expand"
  }
  return $value
}

# MACROS AND THEIR KEEP-OUTS
# The halo is what the rows are cut back by around each macro.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  check_error floorplan_check "the halo is $halo_x x $halo_y, not two numbers"
}
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  check_error floorplan_check "$def_file has no macros"
}

# The make call names the level. Its settings, after those of the files it
# includes, give the macro count and the top that the layout's design must
# have, so that the layout of another level cannot pass for this one.
set level [check_env floorplan_check CHECK_LEVEL]
proc level_text {level} {
  set file [check_file floorplan_check [file join $::check_root levels $level.mk]]
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set included ""
  foreach {line name} [regexp -all -inline -line {^\s*include\s+levels/(\S+)\.mk\s*$} $text] {
    append included [level_text $name] "\n"
  }
  return "$included$text"
}
proc level_setting {text name} {
  set found ""
  foreach {line value} [regexp -all -inline -line "^\\s*$name\\s*\\??=(.*)$" $text] {
    set found [string trim $value]
  }
  return $found
}
set level_file [file join $::check_root levels $level.mk]
set level_text [level_text $level]
set level_macros [level_setting $level_text LEVEL_MACROS]
if {![string is integer -strict $level_macros]} {
  check_error floorplan_check "$level_file does not set LEVEL_MACROS to a number"
}
set level_top [level_setting $level_text LEVEL_TOP]
if {$level_top eq ""} {
  set level_top $level
}
if {[$block getName] ne $level_top} {
  miss "the layout's design is [$block getName], the top of level $level is $level_top"
}
puts "floorplan_check: level $level, [llength $macros] macros, $level_macros in its settings"
if {[llength $macros] != $level_macros} {
  miss "the layout holds [llength $macros] macros, the level $level has $level_macros"
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      if {[incr intruders] <= 5} {
        miss "[$inst getName] ([[$inst getMaster] getName]) lies within the halo of [$macro getName]"
      }
    }
  }
}
puts [format "floorplan_check: %d macros, halo %.2f x %.2f um, %d cells inside a halo" \
  [llength $macros] [microns $halo_x] [microns $halo_y] $intruders]
if {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells lie within a halo"
}

# MACRO ORIENTATION
# Every macro has its signal pins on one edge, which the floorplan turns west
# or east. A pin edge faces the pin edge of a neighbour across a channel, or
# the middle of the core; facing a neighbour's back needs a channel's width.
# Macros along the north or south edge of the core have their clock pins at
# the end toward the middle, and the others keep the clock at the top. A
# macro snapped to the row grid may stand up to a row short of the edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr {round(10.0 * $dbu)}]   ;# a little under the 12 um pin channel
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc pin_side {inst} {
  set box [$inst getBBox]
  set edge [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sides {}
  set clock_y {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x <= [$box xMin] + $edge} {
      lappend sides west
    } elseif {$x >= [$box xMax] - $edge} {
      lappend sides east
    } else {
      lappend sides other
    }
    if {[string match *clk [$mterm getName]]} {
      lappend clock_y $y
    }
  }
  return [list [lsort -unique $sides] $clock_y]
}

foreach macro $macros {
  lassign [pin_side $macro] sides clock_y
  set pin_sides($macro) $sides
  set name [$macro getName]
  set orientation [$macro getOrient]
  if {[llength $sides] != 1 || $sides eq "other"} {
    miss "$name ($orientation) has its pins on the edges $sides, not on one side edge"
    continue
  }
  if {[llength $clock_y] == 0} {
    miss "$name ($orientation) has no clock pin"
    continue
  }

  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock_high [expr {[tcl::mathfunc::min {*}$clock_y] > $middle_y}]
  set clock_wanted [expr {[$box yMax] < [$core yMax] - $row_height}]
  if {$clock_high != $clock_wanted} {
    miss "$name ($orientation) has its clock pin at the [expr {$clock_high ? {top} : {bottom}}]"
  }
}

foreach macro $macros {
  set name [$macro getName]
  if {![info exists pin_sides($macro)] || [llength $pin_sides($macro)] != 1} {
    continue
  }
  set side $pin_sides($macro)
  set box [$macro getBBox]
  set nearest ""
  set gap Inf
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  set centre_ward [expr {($side eq "east") == ([$box xMax] <= $core_middle_x)}]
  set facing [expr {$nearest ne "" && [info exists pin_sides($nearest)] \
    && $pin_sides($nearest) eq [dict get {east west west east} $side]}]
  if {$facing} {
    continue
  }
  if {!$centre_ward} {
    miss "$name ([$macro getOrient]) turns its pins $side, away from the middle and from any pin edge"
  } elseif {$nearest ne "" && $gap < $channel} {
    miss [format "%s (%s) has its pins %.2f um from the back of %s" $name [$macro getOrient] \
      [microns $gap] [$nearest getName]]
  }
}

# MACRO ROW AND BAND
# A level may name a row of big macros along the core's north edge, with
# every other macro in a band below it. Its settings give the row's master,
# its count and the smallest gaps in um. A macro's x snaps down to the site
# grid and its y moves onto an M4 track, so a gap may come out short of its
# figure by less than a site across, or a track up and down.
set row_names {LEVEL_ROW_MASTER LEVEL_ROW_MACROS LEVEL_ROW_CHANNEL LEVEL_ROW_BACK_GAP LEVEL_ROW_SIDE_GAP
  LEVEL_BAND_SOUTH_STRIP}
set row_settings {}
foreach name $row_names {
  set value [level_setting $level_text $name]
  if {$value ne ""} {
    dict set row_settings $name $value
  }
}

proc figure {value} {
  expr {$value eq "" || $value == Inf ? "none" : [format "%.3f um" [microns $value]]}
}

set row_checked [expr {[dict size $row_settings] > 0}]
if {!$row_checked} {
  puts "floorplan_check: level $level names no macro row, row and band not checked"
} else {
  foreach name $row_names {
    if {![dict exists $row_settings $name]} {
      check_error floorplan_check "$level_file sets a macro row but not $name"
    }
  }
  set row_master [dict get $row_settings LEVEL_ROW_MASTER]
  set row_count [dict get $row_settings LEVEL_ROW_MACROS]
  if {[[ord::get_db] findMaster $row_master] eq "NULL"} {
    check_error floorplan_check "LEVEL_ROW_MASTER in $level_file is $row_master, which no library holds"
  }
  if {![string is integer -strict $row_count] || $row_count < 1} {
    check_error floorplan_check "LEVEL_ROW_MACROS in $level_file is $row_count, not a count"
  }
  foreach name {LEVEL_ROW_CHANNEL LEVEL_ROW_BACK_GAP LEVEL_ROW_SIDE_GAP LEVEL_BAND_SOUTH_STRIP} {
    set value [dict get $row_settings $name]
    if {![string is double -strict $value] || $value < 0} {
      check_error floorplan_check "$name in $level_file is $value, not a distance in um"
    }
    set minimum($name) [expr {round($value * $dbu)}]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set track [[$tech findLayer M4] getPitch]

  # The row holds every macro of its master, each with its top within a
  # track of the north edge.
  set row {}
  set master_count 0
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne $row_master} {
      continue
    }
    incr master_count
    set below [expr {[$core yMax] - [[$macro getBBox] yMax]}]
    if {$below < 0 || $below > $track} {
      miss [format "%s (%s) has its top %.3f um below the north edge, not within a track" \
        [$macro getName] [$macro getOrient] [microns $below]]
      continue
    }
    lappend row [list [[$macro getBBox] xMin] $macro]
  }
  set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
  if {$master_count != $row_count} {
    miss "the layout holds $master_count $row_master macros, the row of level $level takes $row_count"
  }
  if {[llength $row] != $row_count} {
    miss "the row along the north edge holds [llength $row] $row_master macros, $row_count expected"
  }

  # Neighbours in the row
  set smallest_channel Inf
  set smallest_back Inf
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    set pins_between [expr {[info exists pin_sides($left)] && $pin_sides($left) eq "east"
      || [info exists pin_sides($right)] && $pin_sides($right) eq "west"}]
    if {$gap < 0} {
      miss [format "%s overlaps %s by %.3f um in the row" [$left getName] [$right getName] [microns [expr {-$gap}]]]
    } elseif {$pins_between} {
      set smallest_channel [expr {min($smallest_channel, $gap)}]
      if {$gap <= $minimum(LEVEL_ROW_CHANNEL) - $site_width} {
        miss [format "%s and %s stand %.3f um apart at a pin edge, under the %.2f um pin channel" \
          [$left getName] [$right getName] [microns $gap] [microns $minimum(LEVEL_ROW_CHANNEL)]]
      }
    } else {
      set smallest_back [expr {min($smallest_back, $gap)}]
      if {$gap <= $minimum(LEVEL_ROW_BACK_GAP) - $site_width} {
        miss [format "%s has %.3f um to the back of %s, under the %.2f um back gap" \
          [$left getName] [microns $gap] [$right getName] [microns $minimum(LEVEL_ROW_BACK_GAP)]]
      }
    }
  }

  # Row ends and the two halves
  # Tap A's engine macros stand west of the centre line and tap B's east of
  # it, so that each faces its own tap's ports.
  set west_end ""
  set east_end ""
  set row_span "none"
  if {[llength $row] > 0} {
    set first [lindex $row 0]
    set last [lindex $row end]
    set west_end [expr {[[$first getBBox] xMin] - [$core xMin]}]
    set east_end [expr {[$core xMax] - [[$last getBBox] xMax]}]
    set row_span [format "%.3f to %.3f um" [microns [[$first getBBox] xMin]] [microns [[$last getBBox] xMax]]]
    foreach end [list $west_end $east_end] side {west east} macro [list $first $last] {
      if {$end <= $minimum(LEVEL_ROW_SIDE_GAP) - $site_width} {
        miss [format "%s ends the row %.3f um from the %s edge, under the %.2f um side gap" \
          [$macro getName] [microns $end] $side [microns $minimum(LEVEL_ROW_SIDE_GAP)]]
      }
    }
  }
  set west_half {}
  set east_half {}
  foreach macro $row {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[regexp {(^|\.)u_engine_a\.} $name]} {
      lappend west_half [$box xMax]
      if {[$box xMax] > $core_middle_x} {
        miss "$name of tap A reaches east of the centre line"
      }
    } elseif {[regexp {(^|\.)u_engine_b\.} $name]} {
      lappend east_half [$box xMin]
      if {[$box xMin] < $core_middle_x} {
        miss "$name of tap B reaches west of the centre line"
      }
    } else {
      miss "$name in the row belongs to neither tap's engine"
    }
  }
  set centre_gap ""
  if {[llength $west_half] > 0 && [llength $east_half] > 0} {
    set centre_gap [expr {[tcl::mathfunc::min {*}$east_half] - [tcl::mathfunc::max {*}$west_half]}]
    if {$centre_gap <= $minimum(LEVEL_ROW_CHANNEL) - $site_width} {
      miss [format "the centre gap between the row's halves is %.3f um, under the %.2f um pin channel" \
        [microns $centre_gap] [microns $minimum(LEVEL_ROW_CHANNEL)]]
    }
  }

  # Band below the row
  set row_bottom [$core yMax]
  foreach macro $row {
    set row_bottom [expr {min($row_bottom, [[$macro getBBox] yMin])}]
  }
  set band_top [$core yMin]
  foreach macro $macros {
    if {$macro in $row} {
      continue
    }
    set box [$macro getBBox]
    set band_top [expr {max($band_top, [$box yMax])}]
    if {[$box yMax] > $row_bottom} {
      miss [format "%s (%s) reaches %.3f um above the row's lowest edge" [$macro getName] \
        [[$macro getMaster] getName] [microns [expr {[$box yMax] - $row_bottom}]]]
    }
    set strip [expr {[$box yMin] - [$core yMin]}]
    if {$strip <= $minimum(LEVEL_BAND_SOUTH_STRIP) - $track} {
      miss [format "%s (%s) stands %.3f um above the south edge, under the %.2f um strip" [$macro getName] \
        [[$macro getMaster] getName] [microns $strip] [microns $minimum(LEVEL_BAND_SOUTH_STRIP)]]
    }
  }

  puts [format "floorplan_check: row of %d %s, x %s, ends %s and %s from the edges, smallest channel %s, smallest back gap %s, centre gap %s, band top %.3f um above the south edge, %s under the row" \
    [llength $row] $row_master $row_span [figure $west_end] [figure $east_end] [figure $smallest_channel] \
    [figure $smallest_back] [figure $centre_gap] [microns [expr {$band_top - [$core yMin]}]] \
    [figure [expr {$row_bottom - $band_top}]]]
}

# PIN SIDES
# The tap ports stand on the side edges by their FIFOs, events and the core
# clock in the centre third of the south edge, ring and test ports in the
# centre third of the north edge.
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^tapa_} { set wanted west }
    {^tapb_} { set wanted east }
    {^(evt_|core_)} { set wanted south }
    {^(ring_|scan_)} { set wanted north }
    default {
      miss "port $name belongs to no interface"
      continue
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 7} {
        miss "port $name is on [$layer getName]"
      }
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {$sides ne $wanted} {
        miss "port $name is on the [expr {$sides eq {} ? {inside} : $sides}] edge, not $wanted"
      } elseif {$wanted in {south north}} {
        set third [expr {[$die dx] / 3}]
        if {[$box xMin] < [$die xMin] + $third || [$box xMax] > [$die xMax] - $third} {
          miss "port $name is outside the centre third of the $wanted edge"
        }
      }
    }
  }
  incr pin_count
}
puts "floorplan_check: $pin_count ports checked for their edges"

# SCAN CHAINS
# Each chain is followed from scan_in[i] through buffers, inverters and delay
# cells, and through lockup latches, from SI to QN of one scan flop to the
# next, until the AND with scan_mode that drives scan_out[i].
set chain_count 16
set scan_flops 0
set plain_flops {}
set spares {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } elseif {[regexp {^SDF[HL]x} $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  miss "[llength $plain_flops] flops are no scan flops, such as [lrange $plain_flops 0 2]"
}

# A repeater has one signal input and one output: buffers, inverters, clock
# inverters and delay cells alike.
proc is_repeater {inst} {
  global repeater
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists repeater($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set repeater($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
  }
  return $repeater($name)
}

# The chain's next cells from a net, through repeaters: scan inputs, lockup
# latches, a scan_out port, and the AND gate whose output reaches one.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        set output [driven_net $inst]
        if {$output ne ""} {
          lappend nets $output
        }
      } elseif {[regexp {^SDF[HL]x} $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^DLL} $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^AND2} $master_name] && [scan_gate_port $inst] ne ""} {
        lappend found [list gate $inst]
      }
    }
  }
  return $found
}

# The scan_out port that an AND gate drives through repeaters alone, if any.
proc scan_gate_port {inst} {
  set nets [list [driven_net $inst]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq ""} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend nets [driven_net [$iterm getInst]]
      }
    }
  }
  return ""
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc output_net {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set flops 0
  set ended ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set ended "branches into [llength $loads] chain loads at net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ended "reaches port $target without the scan_mode gate"
      break
    }
    if {$kind eq "gate"} {
      set reached [scan_gate_port $target]
      if {$reached ne "scan_out\[$chain\]"} {
        set ended "ends at $reached"
      }
      break
    }
    if {[info exists on_chain($target)]} {
      set ended "runs into [$target getName] of chain $on_chain($target)"
      break
    }
    set on_chain($target) $chain
    if {$kind eq "flop"} {
      if {![string match spare_* [$target getName]]} {
        incr flops
      }
      set net [output_net $target {QN Q}]
    } else {
      set net [output_net $target Q]
    }
    if {$net eq ""} {
      set ended "stops at [$target getName], whose output is open"
      break
    }
  }
  if {$ended ne ""} {
    miss "scan chain $chain $ended"
  }
  incr chained $flops
  lappend lengths $flops
}
if {[llength $lengths] > 0} {
  puts [format "floorplan_check: %d scan flops, %d on %d chains of %d to %d flops" $scan_flops $chained \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
if {$chained != $scan_flops} {
  miss "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}

# SPARE CELLS
# Spare cells (spare_*) are counted apart from the chains. Each must have
# every input on a net that a tie cell alone drives, its clock included, and
# no load on its outputs but other spares on a spare tie cell, and no chain
# may pass through it.
proc tie_driven {net} {
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers == 1}]
}

# Loads on a spare's output net. A spare tie cell may drive other spares.
proc spare_loads {inst net} {
  set tie [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !($tie && [string match spare_* [[$iterm getInst] getName]])} {
      incr loads
    }
  }
  return $loads
}

set spare_flops 0
set spare_faults 0
foreach inst $spares {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
    incr spare_flops
  }
  set faults {}
  if {[info exists on_chain($inst)]} {
    lappend faults "is on scan chain $on_chain($inst)"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    if {[$iterm isInputSignal]} {
      if {![tie_driven $net]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
          lappend faults "is clocked: CLK is on $net_name, not on a tie cell"
        } else {
          lappend faults "has input $pin on $net_name, not on a tie cell"
        }
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [spare_loads $inst $net]
      if {$loads > 0} {
        lappend faults "drives $loads loads from $pin on $net_name"
      }
    }
  }
  foreach fault $faults {
    if {[incr spare_faults] <= 10} {
      miss "spare $name ($master_name) $fault"
    }
  }
}
if {[llength $spares] > 0} {
  puts [format "floorplan_check: %d spare cells, %d of them scan flops, off the chains: %d faults" \
    [llength $spares] $spare_flops $spare_faults]
}
if {$spare_faults > 10} {
  miss "[expr {$spare_faults - 10}] more faults of spare cells"
}

# ROUTING LAYERS
# Signals route on M1 to M7 in the flow's settings. In a routed DEF every
# wire and via of a signal net must stay there too.
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  set layer_name [setting $variable]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} {
    miss "$variable is $layer_name, outside M1 to M7"
  }
  puts "floorplan_check: $variable $layer_name"
}

# Layer and via names are read from the routing statements of NETS, which
# holds the signal and clock nets; supply nets are in SPECIALNETS. A placed
# DEF has no such statements.
foreach layer [$tech getLayers] {
  set level_of([$layer getName]) [$layer getRoutingLevel]
}
foreach via [concat [$tech getVias] [$block getVias]] {
  set top 0
  foreach box [$via getBoxes] {
    set top [expr {max($top, $level_of([[$box getTechLayer] getName]))}]
  }
  set via_level([$via getName]) $top
}

# Returns the highest routing level of one statement, or -1 for a word that
# names no layer or via.
proc statement_level {words} {
  global level_of via_level
  set words [lassign $words keyword layer]
  if {![info exists level_of($layer)]} {
    return -1
  }
  set top $level_of($layer)
  set depth 0
  set skip 0
  foreach word $words {
    if {$word eq "("} {
      incr depth
    } elseif {$word eq ")"} {
      incr depth -1
    } elseif {$depth > 0 || $skip > 0} {
      if {$skip > 0} {
        incr skip -1
      }
    } elseif {$word in {MASK STYLE TAPERRULE SHAPE}} {
      set skip 1
    } elseif {$word in {RECT VIRTUAL TAPER ; N S E W FN FS FE FW}} {
    } elseif {[info exists via_level($word)]} {
      set top [expr {max($top, $via_level($word))}]
    } else {
      return -1
    }
  }
  return $top
}

set def [open $def_file r]
set inside 0
set statements 0
set too_high 0
while {[gets $def line] >= 0} {
  if {!$inside} {
    if {[regexp {^NETS\s} $line]} {
      set inside 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    set inside 2
    break
  }
  set words [regexp -all -inline {[^\s()]+|[()]} $line]
  if {[lindex $words 0] eq "+"} {
    set words [lrange $words 1 end]
  }
  if {[lindex $words 0] ni {ROUTED NEW FIXED COVER NOSHIELD}} {
    continue
  }
  incr statements
  set level [statement_level $words]
  if {$level < 0} {
    check_error floorplan_check "unreadable routing statement in $def_file: [string trim $line]"
  }
  if {$level > 7 && [incr too_high] <= 5} {
    miss "a signal wire above M7: [string trim $line]"
  }
}
close $def
if {$inside != 2} {
  check_error floorplan_check "$def_file has no complete NETS section"
}
set layers_checked "layers of the settings, pins and routed wires"
if {$statements == 0} {
  puts "floorplan_check: no routed wires in $def_file, wire layers not checked"
  set layers_checked "layers of the settings and pins (no routed wires)"
} else {
  puts "floorplan_check: $statements routing statements in NETS, $too_high above M7"
}
if {$too_high > 5} {
  miss "[expr {$too_high - 5}] more signal wires above M7"
}

# VERDICT
if {[llength $failures] == 0} {
  set row_part [expr {$row_checked ? "macro row and band, " : ""}]
  set spare_part [expr {[llength $spares] > 0 ? ", [llength $spares] spare cells tied and unloaded" : ""}]
  puts "FLOORPLAN CHECK PASS: utilization, outline, keep-outs, macro orientation, ${row_part}pin sides, 16 scan chains$spare_part, $layers_checked"
  exit 0
}
puts "FLOORPLAN CHECK FAIL: [llength $failures] misses"
exit 1
