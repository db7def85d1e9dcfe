set failures {}
set design [expr {[info exists ::env(FLOW_GATE_DESIGN)] ? $::env(FLOW_GATE_DESIGN) : "whitethroat"}]

# A check that cannot run ends the gate with status 2.
proc gate_error {message} {
  puts "flow_gate: error $message"
  puts "FLOW GATE FAIL: $message"
  exit 2
}

proc gate_env {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    gate_error "$variable is not set"
  }
  return $::env($variable)
}

proc gate_file {path} {
  if {![file readable $path]} {
    gate_error "$path is missing"
  }
  return $path
}

proc gate_item {name value passed} {
  puts "flow_gate: $name $value [expr {$passed ? {ok} : {fail}}]"
  if {!$passed} {
    lappend ::failures $name
  }
}

# Up to ten names behind an item, for the log.
proc gate_detail {name entries} {
  foreach entry [lrange $entries 0 9] {
    puts "  $name: $entry"
  }
  if {[llength $entries] > 10} {
    puts "  $name: [expr {[llength $entries] - 10}] more"
  }
}

proc gate_read {path} {
  set channel [open [gate_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

set part [gate_env FLOW_GATE_PART]
set database [gate_file [gate_env FLOW_GATE_DB]]
set pending_file [gate_env FLOW_GATE_PENDING]
set spef_file [gate_env FLOW_GATE_SPEF]
set platform [gate_env FLOW_GATE_PLATFORM]
puts "flow_gate: part $part"
puts "flow_gate: database $database"

# PENDING ROWS
# A row is a key and its reason. Rows of the project's own scripts have keys
# without a colon and waive nothing here, and early rows name another design.
set pending_rows {}
if {[file exists $pending_file]} {
  foreach line [split [gate_read $pending_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend pending_rows [lindex [regexp -inline {^\S+} $line] 0]
  }
  puts "flow_gate: pending [llength $pending_rows] rows in $pending_file"
} else {
  puts "flow_gate: pending none, $pending_file does not exist"
}

# The first row whose NAME:CHECK or NAME:CHECK:ITEM covers the item, else "".
proc pending_row {check item} {
  foreach key $::pending_rows {
    set parts [split $key :]
    if {[llength $parts] < 2 || [llength $parts] > 3} {
      continue
    }
    lassign $parts name row_check row_item
    if {![string match $name $::design] || $row_check ne $check} {
      continue
    }
    if {[llength $parts] == 2 || [string match $row_item $item]} {
      return $key
    }
  }
  return ""
}

# An item that a pending row may cover.
proc gate_waivable {name value passed check item} {
  set row [pending_row $check $item]
  if {$passed || $row eq ""} {
    gate_item $name $value $passed
  } else {
    puts "flow_gate: $name $value pending $row"
  }
}

proc gate_verdict {} {
  if {[llength $::failures] == 0} {
    puts "FLOW GATE PASS: $::part"
    exit 0
  }
  puts "FLOW GATE FAIL: $::part: [join $::failures {, }]"
  exit 1
}

# LIBRARIES
# Only timing needs them. The cell views come first because the first file
# sets the units (ps, fF). The macros have one typical view for both corners.
if {$part ne "layout"} {
  set lib_dir [file join $platform lib NLDM]
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach file [list \
          asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
          asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
          asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
          asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
          asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner [gate_file [file join $lib_dir $file]]
      }
    }
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner [gate_file [file join $lib_dir $macro.lib]]
    }
  }
}

# DATABASE
if {[catch {read_db $database} message]} {
  gate_error "$database could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  gate_error "$database holds no design"
}

if {$part eq "layout"} {
  # PLACEMENT
  # The check warns with the count of each kind of fault it finds.
  set placement_report [file rootname $spef_file]_placement.json
  file delete $placement_report
  utl::teeStringBegin
  set placement_status [catch {check_placement -verbose -report_file_name $placement_report} message]
  set placement_text [utl::teeStringEnd]
  set placement_faults 0
  foreach {line count} [regexp -all -inline -line {failed \(([0-9]+)\)} $placement_text] {
    incr placement_faults $count
  }
  if {$placement_status && $placement_faults == 0} {
    gate_error "check_placement failed without a count of faults: $message"
  }
  gate_item placement_faults $placement_faults [expr {!$placement_status && $placement_faults == 0}]

  # MACROS
  # Each macro lies inside the die and overlaps no other macro. It keeps
  # its pins along their layer's direction, so it may be mirrored or turned
  # over but never turned by 90 degrees, and each signal pin is centred on a
  # routing track of its layer.
  set die [$block getDieArea]
  set tracks {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    foreach position $positions {
      dict set tracks [$layer getName] $position 1
    }
  }
  set macros {}
  set macro_faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend macros $inst
    set name "[$inst getName] ([$master getName])"
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend macro_faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend macro_faults "$name lies outside the die"
    }
    set orientation [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {
      lappend allowed MX
    }
    if {[$master getSymmetryY]} {
      lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R180
    }
    if {$orientation ni $allowed} {
      lappend macro_faults "$name is turned $orientation"
      continue
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || ![dict exists $tracks [$layer getName]]} {
            continue
          }
          set pin_box [odb::Rect]
          $pin_box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          [$inst getTransform] apply $pin_box
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          }
          if {![dict exists $tracks [$layer getName] $centre]} {
            lappend off_track "[$mterm getName] on [$layer getName]"
          }
        }
      }
    }
    if {[llength $off_track] > 0} {
      lappend macro_faults "$name has [llength $off_track] pins off the routing tracks, such as [lindex $off_track 0]"
    }
  }
  if {[llength $macros] == 0} {
    gate_error "$database holds no macro"
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  puts "flow_gate: macros [llength $macros]"
  gate_item illegal_macros [llength $macro_faults] [expr {[llength $macro_faults] == 0}]
  gate_detail illegal_macros $macro_faults

  # SUPPLIES
  # Every supply pin of every instance is on a supply net, and each supply
  # net is one connected piece. The platform gives M8 and M9 no resistance,
  # which stops the grid check, so they get the extraction rules' values.
  set supply_faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  gate_item unconnected_supply_pins [llength $supply_faults] [expr {[llength $supply_faults] == 0}]
  gate_detail unconnected_supply_pins $supply_faults

  source [gate_file [file join $platform setRC.tcl]]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach supply {VDD VSS} {
    if {[$block findNet $supply] eq "NULL"} {
      gate_item supply_$supply missing 0
      continue
    }
    set grid_error [file rootname $spef_file]_grid_$supply.txt
    file delete $grid_error
    set grid_status [catch {check_power_grid -net $supply -error_file $grid_error} message]
    if {$grid_status || $message ne "1"} {
      puts "  supply_$supply: $message"
      gate_item supply_$supply unconnected 0
    } else {
      gate_item supply_$supply connected 1
    }
  }

  # ROUTING
  # Every signal net with two or more pins has wires.
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {$routed == 0} {
    gate_error "$database has no routed signal net"
  }
  gate_item unrouted_nets [llength $unrouted] [expr {[llength $unrouted] == 0}]
  gate_detail unrouted_nets $unrouted

  # ROUTER DRC
  # The report lists each violation that the router left, and is empty when
  # there is none. The route log's last count must agree with it.
  set drc_report [gate_env FLOW_GATE_DRC_REPORT]
  set drc_types {}
  foreach {line type} [regexp -all -inline -line {^\s*violation type:\s*(.*)$} [gate_read $drc_report]] {
    dict incr drc_types [string trim $type]
  }
  set drc_count [tcl::mathop::+ 0 {*}[dict values $drc_types]]
  set logged [regexp -all -inline -line {Number of violations = ([0-9]+)} [gate_read [gate_env FLOW_GATE_ROUTE_LOG]]]
  if {[llength $logged] == 0} {
    gate_error "the route log gives no count of violations"
  }
  set logged_count [lindex $logged end]
  if {$logged_count != $drc_count} {
    gate_error "$drc_report lists $drc_count violations, the route log ends with $logged_count"
  }
  gate_waivable router_drc $drc_count [expr {$drc_count == 0}] routing drc
  gate_detail router_drc [lmap {type count} $drc_types {concat $count $type}]

  # PARASITICS
  # The timing parts read this extraction. Shorts and opens stop it, so
  # where the router left violations, which its report already holds, it
  # runs again with the options of FLOW_GATE_EXTRACT_KEEP that keep them.
  set rules [gate_file [file join $platform rcx_patterns.rules]]
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    if {$drc_count == 0 || ![info exists ::env(FLOW_GATE_EXTRACT_KEEP)]} {
      gate_error "the extraction failed: $message"
    }
    puts "flow_gate: extraction stopped on the layout's faults ($message), so it runs again keeping them"
    if {[catch {extract_parasitics {*}$::env(FLOW_GATE_EXTRACT_KEEP) -ext_model_file $rules} message]} {
      gate_error "the extraction failed again: $message"
    }
    puts "flow_gate: extraction_with_faults $drc_count info"
  }
  file delete $spef_file
  write_spef $spef_file
  gate_file $spef_file
  gate_verdict
}

# CONSTRAINTS OF ONE MODE
# Port delays count from the built tree, as in the flow after the clock tree
# and in sign-off. Every warning of the read is kept, because a pattern that
# matches nothing is only a warning.
set mode $part
set sdc_file [gate_file [gate_env FLOW_GATE_SDC]]
set judge_slack [gate_env FLOW_GATE_SLACK]
puts "flow_gate: constraints $sdc_file"
set ::clock_tree_built 1
utl::teeStringBegin
set sdc_status [catch {read_sdc $sdc_file} message]
set sdc_text [utl::teeStringEnd]
if {$sdc_status} {
  gate_error "$sdc_file could not be read: $message"
}
set_propagated_clock [all_clocks]

set unmatched {}
set other_warnings {}
foreach line [split $sdc_text \n] {
  if {![string match {*WARNING*} $line]} {
    continue
  }
  if {[regexp {not found|does nothing|nothing is named|no clock|matches nothing} $line]} {
    lappend unmatched [string trim $line]
  } else {
    lappend other_warnings [string trim $line]
  }
}
gate_item sdc_unmatched/$mode [llength $unmatched] [expr {[llength $unmatched] == 0}]
gate_detail sdc_unmatched $unmatched
puts "flow_gate: sdc_other_warnings [llength $other_warnings] info"
gate_detail sdc_other_warnings $other_warnings

# CONSTRAINED PATHS
# check_setup also lists an endpoint that only a set_max_delay bounds, such
# as a reset synchronizer behind its raw reset port, which has no input
# delay. Such an endpoint counts as constrained where a path with a slack
# reaches it.
utl::teeStringBegin
check_setup -verbose
set setup_text [utl::teeStringEnd]

set counts [dict create unconstrained 0 unclocked 0 other 0]
set names [dict create unconstrained {} unclocked {} other {}]
set kind ""
foreach line [split $setup_text \n] {
  if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count what]} {
    if {[string match {*unconstrained endpoint*} $what]} {
      set kind unconstrained
    } elseif {[string match {*unclocked*} $what] || [string match {*no clock*} $what]} {
      set kind unclocked
    } else {
      set kind other
      dict lappend names other "$count $what"
    }
    dict incr counts $kind $count
  } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $kind ne ""} {
    if {$kind ne "other"} {
      dict lappend names $kind $name
    }
  } else {
    gate_error "check_setup printed a line that the gate cannot read: $line"
  }
}
if {[dict get $counts unconstrained] != [llength [dict get $names unconstrained]]} {
  gate_error "check_setup counts [dict get $counts unconstrained] unconstrained endpoints and names [llength [dict get $names unconstrained]]"
}

set unconstrained {}
set bounded {}
foreach name [dict get $names unconstrained] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    gate_error "check_setup names $name, which the gate cannot find"
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $paths] > 0 && abs([[lindex $paths 0] slack]) < 1e20} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
gate_item unconstrained_endpoints/$mode [llength $unconstrained] [expr {[llength $unconstrained] == 0}]
gate_detail unconstrained_endpoints $unconstrained
puts "flow_gate: bounded_by_max_delay [llength $bounded] info"
gate_detail bounded_by_max_delay $bounded
# A spare flop's clock is tied low on purpose. It is counted apart where
# its clock pin hangs on its group's tie cell, and fails like any other pin
# where it does not.
set unclocked {}
set spare_unclocked {}
foreach name [dict get $names unclocked] {
  set tied 0
  if {[regexp {^(spare_[^/]+)/CLK$} $name -> spare]} {
    set inst [[ord::get_db_block] findInst $spare]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_*_tielo [[$iterm getInst] getName]]} {
          set tied 1
        }
      }
    }
  }
  if {$tied} {
    lappend spare_unclocked $name
  } else {
    lappend unclocked $name
  }
}
if {[dict get $counts unclocked] != [llength [dict get $names unclocked]]} {
  gate_error "check_setup counts [dict get $counts unclocked] unclocked pins and names [llength [dict get $names unclocked]]"
}
gate_item unclocked_pins/$mode [llength $unclocked] [expr {[llength $unclocked] == 0}]
gate_detail unclocked_pins $unclocked
puts "flow_gate: spare_flops_tied/$mode [llength $spare_unclocked] info"
puts "flow_gate: check_setup_other [dict get $counts other] info"
gate_detail check_setup_other [dict get $names other]

if {!$judge_slack} {
  gate_verdict
}

# SLACK
# Corners and items are named as in sign-off. ASAP7 has one set of extraction rules, so the layout part's extraction
# serves both corners. It is read for each corner on its own, since a single
# read left the fast corner's hold a few ps off.
foreach corner {SS FF} {
  if {[catch {read_spef -corner $corner [gate_file $spef_file]} message]} {
    gate_error "$spef_file could not be read for $corner: $message"
  }
}
foreach corner {SS FF} {
  foreach {check side} {setup -max hold -min} {
    set item $check/$mode/$corner
    set slack [worst_slack $side -corner $corner]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      gate_error "no $check slack in $mode at the $corner corner"
    }
    gate_waivable $item [format "%.1fps" $slack] [expr {$slack >= 0}] slack $item
  }
}
gate_verdict
