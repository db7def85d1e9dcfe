# CORE AND SITES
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

# CHECKS
# Every macro is placed, locked and inside the core, and no M5 track
# crosses the pins of an open-edged register file.
proc check_placed_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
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
}
