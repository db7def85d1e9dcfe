set ::check_platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
  platforms asap7]
set ::check_macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set ::check_root [file normalize [file join [file dirname [info script]] ..]]

# A check that cannot run ends with status 2, apart from a missed target (1).
proc check_error {name message} {
  puts "[string toupper [string map {_ " "} $name]] ERROR: $message"
  exit 2
}

proc check_env {name variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_error $name "$variable is not set"
  }
  return $::env($variable)
}

proc check_file {name path} {
  if {![file readable $path] || [file size $path] == 0} {
    check_error $name "$path is missing or empty"
  }
  return $path
}

# LAYOUT
proc check_read_layout {name def_file} {
  set lef_dir [file join $::check_platform lef]
  check_file $name $def_file
  set ::check_def_file $def_file
  read_lef [check_file $name [file join $lef_dir asap7_tech_1x_201209.lef]]
  foreach vt {R L SL} {
    read_lef [check_file $name [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]]
  }
  foreach macro $::check_macros {
    read_lef [check_file $name [file join $lef_dir $macro.lef]]
  }
  if {[catch {read_def $def_file} message]} {
    check_error $name "$def_file could not be read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_error $name "$def_file holds no placed design"
  }
  return $block
}

# TIMING
# The cells' views are read for the one corner, standard cells first
# because the first file sets the units (ps, fF). The macros have a single
# typical view, which serves every corner.
proc check_read_liberty {name corner} {
  set lib_dir [file join $::check_platform lib NLDM]
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty [check_file $name [file join $lib_dir $file]]
    }
  }
  foreach macro $::check_macros {
    read_liberty [check_file $name [file join $lib_dir $macro.lib]]
  }
}

# The constraints are read as after the clock tree, so that port delays
# count from the built tree, and the clocks are propagated.
proc check_read_timing {name mode spef_file} {
  set sdc_file [check_file $name [file join $::check_root constraints $mode.sdc]]
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    check_error $name "$sdc_file could not be read: $message"
  }
  set_propagated_clock [all_clocks]
  check_file $name $spef_file
  if {[file mtime $spef_file] < [file mtime $::check_def_file]} {
    check_error $name "$spef_file is older than $::check_def_file"
  }
  if {[catch {read_spef $spef_file} message]} {
    check_error $name "$spef_file could not be read: $message"
  }
}

proc check_corner {name} {
  set corner [check_env $name CHECK_CORNER]
  if {$corner ni {slow typical fast}} {
    check_error $name "CHECK_CORNER is $corner, not slow, typical or fast"
  }
  return $corner
}

# CELL CLASSES
# Standard cells exclude macros and the physical-only cells (taps, end caps,
# fill and decap), which the LEF classes as WELLTAP, ENDCAP or SPACER.
proc check_is_standard_cell {master} {
  if {[$master isBlock] || [$master isPad]} {
    return 0
  }
  set type [$master getType]
  return [expr {![string match *WELLTAP* $type] && ![string match *SPACER* $type] \
    && ![string match ENDCAP* $type] && ![string match *ANTENNA* $type]}]
}

proc check_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
