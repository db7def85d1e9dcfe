# The flow sets no dont-use list for the timing repair of this step.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE FROM THE NETLIST
# The core is sized from the synthesized netlist: standard cells and macros
# together fill the target share of a core twice as wide as tall.
set target_utilization 0.62
set aspect 2.0
set margin 2.16                  ;# die to core, a whole number of sites and rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0 || $macro_count == 0} {
  utl::error FLW 901 "floorplan: netlist has $cell_count cells and $macro_count macros"
}

# SNAP TO ROWS AND SITES
# The height is a whole number of row pairs, so every rail pair closes, and the
# width a whole number of sites.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# OUTLINE OF ANOTHER LAYOUT
# A level that replaces a released layout keeps its die, so that its pins
# and outline stay those of the view.
if {[info exists ::env(FLOW_OUTLINE_DEF)] && $::env(FLOW_OUTLINE_DEF) ne ""} {
  set view [open $::env(FLOW_OUTLINE_DEF)]
  set text [read $view]
  close $view
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> view_dbu]
      || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> view_width view_height]} {
    utl::error FLW 902 "floorplan: no units or rectangular die from 0 0 in $::env(FLOW_OUTLINE_DEF)"
  }
  set die_width [expr {double($view_width) / $view_dbu}]
  set die_height [expr {double($view_height) / $view_dbu}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts "floorplan: die of $::env(FLOW_OUTLINE_DEF)"
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: %d cells, %.1f um2" $cell_count $cell_area]
puts [format "floorplan: %d macros, %.1f um2" $macro_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $utilization]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
