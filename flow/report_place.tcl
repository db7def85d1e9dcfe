set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/place_summary.txt w]

# AREA AND UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $summary [format "area: %d cells, %.1f um2 of cells, %.1f um2 of macros, %.1f um2 of taps" \
  $cell_count $cell_area $macro_area $tap_area]
puts $summary [format "area: core %.1f um2, utilization %.1f%%" \
  $core_area [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# TIMING AT THE SLOW CORNER
# Worst and total negative slack of each clock's setup paths, with ideal
# clocks before the tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $name -corner slow \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "timing: %-9s no setup paths" $name]
  } else {
    puts $summary [format "timing: %-9s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
      $name $worst $total $failing]
  }
}

# HOLD AT THE FAST CORNER
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay min -path_group $name -corner fast -sort_by_slack]
  if {[llength $paths] > 0} {
    puts $summary [format "hold:   %-9s WNS %8.1f ps" $name [get_property [lindex $paths 0] slack]]
  }
}

# WORST PATHS
# Start and end of the 40 worst setup endpoints of each clock at the slow
# corner.
set paths_file [open $report_dir/place_worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 \
    -endpoint_path_count 1 -sort_by_slack] {
  puts $paths_file [format "%8.1f  %-10s %s -> %s" [get_property $path slack] \
    [get_name [get_property $path endpoint_clock]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths_file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 > $report_dir/place_checks.txt

# CONGESTION
# A trial global route of the placed design gives the overflow per layer and
# the crowded gcells.
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
close $summary
puts [exec cat $report_dir/place_summary.txt]
