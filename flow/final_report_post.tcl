set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/final_summary.txt w]

# PARASITICS PER CORNER
# The flow reads its one extraction for all corners at once, which left the
# fast corner's hold a few picoseconds off. Each corner reads it again alone.
set spef_file $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "area: %d cells, %.1f um2 of cells (no taps, fill or decap)" $cell_count $cell_area]

# SLACK PER CORNER
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $worst] == 0} {
      puts $summary [format "timing: %-5s %-5s no paths" $corner $side]
      continue
    }
    puts $summary [format "timing: %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints  worst at %s" \
      $corner $side [get_property [lindex $worst 0] slack] $total [llength $paths] \
      [get_full_name [get_property [lindex $worst 0] endpoint]]]
  }
}
close $summary
puts [exec cat $report_dir/final_summary.txt]

# SPARE CELL TABLE
# One line a group: its name, the middle of its cells, its area and its
# cells, from the final placement.
if {$::env(FLOW_SPARES)} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(r\d+c\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  if {[dict size $groups] == 0} {
    utl::error FLW 938 "spares: no spare group in the final layout"
  }
  set spare_table [open [file join $::env(WORK_HOME) spare_cells.csv] w]
  puts $spare_table "group,x_um,y_um,area_um2,cells"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set x_total 0.0
    set y_total 0.0
    set area 0.0
    set cells {}
    set members [dict get $groups $group]
    foreach inst $members {
      set box [$inst getBBox]
      set master [$inst getMaster]
      set x_total [expr {$x_total + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_total [expr {$y_total + ([$box yMin] + [$box yMax]) / 2.0}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend cells "[$inst getName] [$master getName]"
    }
    puts $spare_table [format "%s,%.2f,%.2f,%.2f,%s" $group [expr {$x_total / [llength $members] / $dbu}] \
      [expr {$y_total / [llength $members] / $dbu}] $area [join $cells {; }]]
  }
  close $spare_table
  puts [format "spares: %d groups written to %s" [dict size $groups] [file join $::env(WORK_HOME) spare_cells.csv]]
}
