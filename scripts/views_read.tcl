source [file join [file dirname [info script]] views_load.tcl]

set part [check_env views VIEWS_PART]
set design $views_design
set failures {}

proc views_item {name value passed} {
  puts "views: $name $value [expr {$passed ? {ok} : {fail}}]"
  if {!$passed} {
    lappend ::failures $name
  }
}

proc views_verdict {name} {
  if {[llength $::failures] == 0} {
    puts "VIEWS PASS: $name"
    exit 0
  }
  puts "VIEWS FAIL: $name: [join $::failures {, }]"
  exit 1
}

proc read_step {name command} {
  if {[catch {uplevel 1 $command} message]} {
    puts "views: $name failed: $message"
    puts "VIEWS FAIL: $name"
    exit 1
  }
}

# Every bit port of the linked netlist, with its direction.
proc netlist_ports {} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  return $ports
}

# Names of the first entries of a list, for the log.
proc first_names {names} {
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# LEF AND NETLIST
# The block's abstract is read beside the technology, the cells and the
# macros, and the netlist is linked on them. Every port must be a pin of the
# abstract with the same direction, and the abstract may add only the
# supplies.
proc check_lef {} {
  set lef_file [check_file views [check_env views VIEWS_LEF]]
  set netlist [check_file views [check_env views VIEWS_NETLIST]]
  set lef_dir [file join $::check_platform lef]
  read_lef [check_file views [file join $lef_dir asap7_tech_1x_201209.lef]]
  foreach vt {R L SL} {
    read_lef [check_file views [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]]
  }
  foreach macro $::check_macros {
    read_lef [check_file views [file join $lef_dir $macro.lef]]
  }
  read_step "lef $lef_file" {read_lef $lef_file}

  set master [[ord::get_db] findMaster $::design]
  views_item lef_macro [expr {$master eq "NULL" ? "missing" : [$master getName]}] [expr {$master ne "NULL"}]
  if {$master eq "NULL"} {
    views_verdict "lef $lef_file"
  }
  views_item lef_class [$master getType] [expr {[$master getType] eq "BLOCK"}]

  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list [$mterm getSigType] $layers]
    } else {
      dict set pins [$mterm getName] [list [$mterm getIoType] $layers]
    }
  }
  set supply_text {}
  dict for {name entry} $supplies {
    lappend supply_text "$name [lindex $entry 0] [join [lindex $entry 1] ,]"
  }
  set supplies_right [expr {[dict size $supplies] == 2 && [dict exists $supplies VDD] \
    && [dict exists $supplies VSS] && [lindex [dict get $supplies VDD] 0] eq "POWER" \
    && [lindex [dict get $supplies VSS] 0] eq "GROUND" && [lindex [dict get $supplies VDD] 1] eq "M9" \
    && [lindex [dict get $supplies VSS] 1] eq "M9"}]
  views_item lef_supplies [join $supply_text "; "] $supplies_right

  set pin_layers {}
  dict for {name entry} $pins {
    lappend pin_layers {*}[lindex $entry 1]
  }
  set pin_layers [lsort -unique $pin_layers]
  set unrouted {}
  foreach layer $pin_layers {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      lappend unrouted $layer
    }
  }
  views_item lef_pin_layers [join $pin_layers ,] [expr {[llength $pin_layers] > 0 && [llength $unrouted] == 0}]

  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend blocked [$layer getName]
    }
  }
  set blocked [lsort -unique $blocked]
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      lappend open_layers $layer
    }
  }
  views_item lef_obstructions [join $blocked ,] [expr {[llength $open_layers] == 0}]

  read_step "netlist $netlist" {read_verilog $netlist}
  read_step "link of $::design on the cells' and macros' LEF" {link_design $::design}
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  views_item netlist_instances $instances [expr {$instances > 0}]

  set missing {}
  set turned {}
  set ports 0
  foreach bterm [$block getBTerms] {
    incr ports
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $pins $name] 0] ne [$bterm getIoType]} {
      lappend turned "$name [$bterm getIoType] [lindex [dict get $pins $name] 0]"
    }
  }
  set extra {}
  dict for {name entry} $pins {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend extra $name
    }
  }
  views_item lef_pins "[dict size $pins] pins for $ports ports" [expr {[dict size $pins] == $ports}]
  views_item ports_without_pin "[llength $missing] [first_names $missing]" [expr {[llength $missing] == 0}]
  views_item pins_without_port "[llength $extra] [first_names $extra]" [expr {[llength $extra] == 0}]
  views_item pin_directions "[llength $turned] differ [first_names $turned]" [expr {[llength $turned] == 0}]
  views_verdict "lef $lef_file"
}

# LIBERTY IN A PARENT
# The view alone is read, and a parent that holds the block as one instance
# links on it. The library must have the name given, so that the views of
# both modes can be loaded side by side, and the cell's pins must be the
# netlist's ports. The parent's port paths are written for the comparison
# with the block's own timing.
proc check_liberty {} {
  set liberty [check_file views [check_env views VIEWS_LIBERTY]]
  set parent [check_file views [check_env views VIEWS_PARENT]]
  set parent_sdc [check_file views [check_env views VIEWS_PARENT_SDC]]
  set report [check_env views VIEWS_REPORT]
  set library [check_env views VIEWS_LIBRARY]
  read_step "liberty $liberty" {read_liberty $liberty}
  set libraries [lmap entry [get_libs -quiet *] {get_name $entry}]
  views_item liberty_library [join $libraries ,] [expr {$libraries eq [list $library]}]
  set cells [get_lib_cells -quiet */$::design]
  views_item liberty_cell [llength $cells] [expr {[llength $cells] == 1}]
  if {[llength $cells] != 1} {
    views_verdict "liberty $liberty"
  }
  set pins {}
  foreach pin [get_lib_pins -quiet [get_full_name $cells]/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }

  read_step "parent $parent" {read_verilog $parent}
  read_step "link of the parent on $liberty" {link_design ${::design}_parent}
  set ports [netlist_ports]
  set missing {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name $direction [dict get $pins $name]"
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  views_item liberty_pins "[dict size $pins] pins for [dict size $ports] ports" [expr {[dict size $pins] == [dict size $ports]}]
  views_item ports_without_pin "[llength $missing] [first_names $missing]" [expr {[llength $missing] == 0}]
  views_item pins_without_port "[llength $extra] [first_names $extra]" [expr {[llength $extra] == 0}]
  views_item pin_directions "[llength $turned] differ [first_names $turned]" [expr {[llength $turned] == 0}]

  read_step "parent constraints $parent_sdc" {read_sdc $parent_sdc}
  file delete $report
  foreach port [get_ports *] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      report_checks $side $port -path_delay $delay -format json -digits 6 >> $report
    }
  }
  views_verdict "liberty $liberty"
}

# STANDALONE SDC AND EXTRACTION
# The mode's file is read on the netlist with every corner's cells. Names
# that match nothing, and extraction nets that differ from the netlist's,
# show as warnings in the log, which the make rule reads.
# With the extraction, the file must give the worst slacks that the
# project's constraints gave at each corner, to within the rounding of its
# numbers.
proc check_sdc {} {
  set sdc_file [check_file views [check_env views VIEWS_SDC]]
  set netlist [check_file views [check_env views VIEWS_NETLIST]]
  set channel [open [check_file views [check_env views VIEWS_SLACKS]]]
  set expected [string trim [read $channel]]
  close $channel
  views_read_corners
  read_step "netlist $netlist" {read_verilog $netlist}
  read_step "link of $::design" {link_design $::design}
  read_step "sdc $sdc_file" {read_sdc $sdc_file}
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  views_item sdc_clocks [join $clocks ,] [expr {[llength $clocks] > 0}]

  read_step "extraction" {views_read_extraction [check_env views VIEWS_SPEF_DIR]}

  # Every driver with a load must be annotated. Drivers with no load (unused
  # carry outputs) have no net in the extraction.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> reported]} {
    views_item spef_annotation "no count in the annotation report" 0
    set reported -1
  }
  set unannotated {}
  set unknown {}
  set floating 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend unknown $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 \
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
      lappend unannotated $name
    } else {
      incr floating
    }
  }
  set listed [expr {[llength $unannotated] + [llength $unknown] + $floating}]
  views_item spef_annotation "[llength $unannotated] loaded drivers without parasitics [first_names $unannotated],\
    $floating without load, [llength $unknown] not found [first_names $unknown]" \
    [expr {[llength $unannotated] == 0 && [llength $unknown] == 0 && $listed == $reported}]
  foreach corner [dict keys $::views_corners] {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
      if {[llength $paths] == 0} {
        views_item sdc_$side/$corner "no path" 0
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set block [dict get $expected $corner $side]
      views_item sdc_$side/$corner [format "%.2f ps, block %.2f ps" $slack $block] \
        [expr {abs($slack - $block) <= 0.1}]
    }
  }
  views_verdict "sdc $sdc_file"
}

switch $part {
  lef {
    check_lef
  }
  liberty {
    check_liberty
  }
  sdc {
    check_sdc
  }
  default {
    check_error views "VIEWS_PART is $part, not lef, liberty or sdc"
  }
}
