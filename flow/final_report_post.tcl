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
