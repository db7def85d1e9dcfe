source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base_results $::env(ECO_BASE_RESULTS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc eco_write {stem} {
  write_db $::env(RESULTS_DIR)/$stem.odb
  write_def $::env(RESULTS_DIR)/$stem.def
}

# Names with brackets stand escaped in the database, as the netlist reader
# keeps them, so a name from the edit file is tried as written and escaped.
proc eco_escaped {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {\[ \\\[ \] \\\]} $name
}

proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [eco_escaped $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {inst x y} {
  lassign [eco_center $inst] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc eco_is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc eco_is_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Follows a clock net back through buffers, inverters and clock gates to
# the input port that it starts from, or to the first cell with several
# inputs (the root clock mux).
proc eco_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set inputs [eco_signal_inputs $inst]
    if {[eco_is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return [list none [$net getName]]
}

# The functional clock port behind a register's clock net.
proc eco_clock_domain {net} {
  global eco_domain_of
  set name [$net getName]
  if {[info exists eco_domain_of($name)]} {
    return $eco_domain_of($name)
  }
  set domain ""
  lassign [eco_clock_source $net] kind source
  if {$kind eq "cell"} {
    foreach iterm [eco_signal_inputs $source] {
      lassign [eco_clock_source [$iterm getNet]] input_kind port
      if {$input_kind eq "port" && ![string match scan_* $port]} {
        set domain $port
      }
    }
  } elseif {$kind eq "port"} {
    set domain $source
  }
  set eco_domain_of($name) $domain
  return $domain
}

# The net above any clock gates: the leaf net of the tree.
proc eco_ungated {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![eco_is_gate [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  utl::error FLW 960 "eco: clock gates too deep above [$net getName]"
}

# The start register nearest to a point whose pin PIN is connected and, for
# a clock pin, in the given clock domain.
proc eco_nearest_register {x y pin {domain ""}} {
  global eco_start_registers
  set keyed {}
  foreach inst $eco_start_registers {
    lappend keyed [list [eco_distance $inst $x $y] $inst]
  }
  foreach item [lsort -real -index 0 $keyed] {
    set inst [lindex $item 1]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$domain eq "" || [eco_clock_domain [$iterm getNet]] eq $domain} {
      return $inst
    }
  }
  utl::error FLW 961 "eco: no start register with $pin on $domain"
}

proc eco_inst_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    set eco_touched([$net getName]) 1
  }
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Only new cells may move: every start cell is LOCKED while the legalizer
# or the repair runs, and gets its own status back afterwards.
proc eco_lock {} {
  global eco_start_place eco_start_status
  array unset eco_start_status
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists eco_start_place([$inst getName])]} {
      set eco_start_status($inst) [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc eco_unlock {} {
  global eco_start_status
  foreach {inst placement} [array get eco_start_status] {
    $inst setPlacementStatus $placement
  }
  array unset eco_start_status
  eco_check_moved
}

proc eco_legalize {} {
  eco_lock
  detailed_placement
  eco_unlock
}

proc eco_check_moved {} {
  global eco_start_place
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists eco_start_place($name)] &&
        $eco_start_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved [eco_inst_name $inst]
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 962 "eco: [llength $moved] start cells moved, such as [lrange $moved 0 4]"
  }
  puts "eco: no start cell moved"
}

# Worst setup and hold slack at each corner, from the timer's paths.
proc eco_slack_report {label} {
  foreach corner $::env(CORNERS) {
    foreach {side delay} {setup max hold min} {
      set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
      if {[llength $worst] == 0} {
        puts [format "eco: %-8s %-5s %-5s no paths" $label $corner $side]
        continue
      }
      puts [format "eco: %-8s %-5s %-5s worst %7.1f ps at %s" $label $corner $side \
        [get_property [lindex $worst 0] slack] [get_full_name [get_property [lindex $worst 0] endpoint]]]
    }
  }
}

# BASE LAYOUT
# The flow's constraints find their objects by pattern, so they are read
# from the flow's own file and cover the new cells once read again.
log_cmd read_db $base_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $base_results/1_2_yosys.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $base_results/6_final.spef
}
eco_slack_report base

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# START CELLS
set start_record [open $reports/eco_start_cells.txt w]
puts $start_record "# instance x y orientation master status (database units)"
set eco_start_registers {}
set start_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set eco_start_place($name) [list {*}[$inst getLocation] [$inst getOrient]]
  set eco_start_master($name) [$master getName]
  set eco_start_dont_touch($name) [$inst isDoNotTouch]
  puts $start_record "[eco_inst_name $inst] [$inst getLocation] [$inst getOrient] [$master getName] [$inst getPlacementStatus]"
  if {[eco_is_flop $inst]} {
    lappend eco_start_registers $inst
  }
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $start_record
set start_count [array size eco_start_place]
puts [format "eco: %d start cells, %.1f um2 of standard cells" $start_count $start_area]
eco_write eco_1_start

# EDITS
set edit_file [open $::env(ECO_EDITS) r]
set edits {}
set line_number 0
while {[gets $edit_file line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] > 0} {
    lappend edits [list $line_number {*}$words]
  }
}
close $edit_file

set removed {}
set new_cells {}
set token_pins {}
set order {remove 0 net 1 inst 2 pin 3}
set last_kind 0
foreach edit $edits {
  set words [lassign $edit line_number command]
  set where "$::env(ECO_EDITS):$line_number"
  if {![dict exists $order $command]} {
    utl::error FLW 963 "eco: $where: unknown command $command"
  }
  if {[dict get $order $command] < $last_kind} {
    utl::error FLW 964 "eco: $where: $command after a later kind of line"
  }
  set last_kind [dict get $order $command]
  switch -- $command {
    remove {
      lassign $words name
      set inst [eco_find Inst $name]
      if {[llength $words] != 1 || $inst eq "NULL" || ![info exists eco_start_place([$inst getName])]} {
        utl::error FLW 965 "eco: $where: no start cell $name to remove"
      }
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
      lappend removed [list [eco_inst_name $inst] [[$inst getMaster] getName] {*}[$inst getLocation]]
      unset eco_start_place([$inst getName])
      set eco_start_registers [lsearch -all -inline -not -exact $eco_start_registers $inst]
      odb::dbInst_destroy $inst
    }
    net {
      lassign $words name
      if {[llength $words] != 1 || [eco_find Net $name] ne "NULL"} {
        utl::error FLW 966 "eco: $where: net $name exists already"
      }
      eco_touch [odb::dbNet_create $block [eco_escaped $name]]
    }
    inst {
      lassign $words name master_name near_name
      set master [$db findMaster $master_name]
      if {[llength $words] != 3 || $master eq "NULL" || [eco_find Inst $name] ne "NULL"} {
        utl::error FLW 967 "eco: $where: cannot make $name of $master_name"
      }
      set near ""
      if {$near_name ne "-"} {
        set near [eco_find Inst $near_name]
        if {$near eq "NULL" || ![info exists eco_start_place([$near getName])]} {
          utl::error FLW 968 "eco: $where: no start cell $near_name to stand beside"
        }
      }
      set inst [odb::dbInst_create $block $master [eco_escaped $name]]
      set near_of($inst) $near
      set edit_master($inst) $master_name
      lappend new_cells $inst
    }
    pin {
      lassign $words name pin net_name
      set inst [eco_find Inst $name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {[llength $words] != 3 || $iterm eq "NULL"} {
        utl::error FLW 969 "eco: $where: no pin $pin on $name"
      }
      if {[string match @* $net_name]} {
        lappend token_pins [list $where $iterm $net_name]
        continue
      }
      set net [eco_find Net $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 970 "eco: $where: no net $net_name"
      }
      eco_connect $iterm $net
    }
  }
}
puts "eco: [llength $edits] edits, [llength $removed] cells removed, [llength $new_cells] cells added"

# First places: beside NEAR, or at the middle of the placed cells that share
# a net, which can take a few rounds through chains of new cells.
foreach inst $new_cells {
  if {$near_of($inst) ne ""} {
    lassign [eco_center $near_of($inst)] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 8} {incr round} {
  set unplaced 0
  foreach inst $new_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
          lappend points [eco_center [$other getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      incr unplaced
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {$unplaced == 0} {
    break
  }
}
if {$unplaced > 0} {
  utl::error FLW 971 "eco: $unplaced new cells share no net with a placed cell and have no NEAR"
}

# A spliced cone gathers data from far apart, and with all its cells beside
# one NEAR some of their inputs were over 100 um away, which the repair did
# not recover. New logic cells are drawn towards the cells that share their
# nets, with NEAR as one more pull, so that a cone spreads between its
# sources and its load. Registers and clock gates stay beside NEAR, for
# their clock arrival.
proc eco_pull {inst} {
  global near_of
  set points {}
  if {$near_of($inst) ne ""} {
    lappend points [eco_center $near_of($inst)]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [eco_center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

set pulled [lmap inst $new_cells {expr {[eco_is_flop $inst] || [eco_is_gate $inst] ? [continue] : $inst}}]
for {set round 0} {$round < 10} {incr round} {
  set places {}
  foreach inst $pulled {
    lappend places [eco_pull $inst]
  }
  foreach inst $pulled place $places {
    lassign $place x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}

# TOKENS
# Each token is taken from NEAR, or from the nearest start register where
# NEAR lacks the pin or the cell has none.
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_low_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_high_pin [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set scan_flops {}
foreach item $token_pins {
  lassign $item where iterm token
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set near [expr {[info exists near_of($inst)] ? $near_of($inst) : $inst}]
  lassign [eco_center [expr {$near eq "" ? $inst : $near}]] x y
  switch -- $token {
    @clock {
      if {$near ne "" && [$near findITerm CLK] ne "NULL" && [[$near findITerm CLK] getNet] ne "NULL"
          && [eco_clock_domain [[$near findITerm CLK] getNet]] eq "core_clk"} {
        set anchor $near
      } else {
        set anchor [eco_nearest_register $x $y CLK core_clk]
      }
      set leaf [eco_ungated [[$anchor findITerm CLK] getNet]]
      if {[eco_is_gate $inst]} {
        # A new clock gate takes the net above the anchor's leaf buffer, so
        # that it stands level with that buffer.
        set driver [eco_driver $leaf]
        set driver_inputs [expr {$driver eq "" ? {} : [eco_signal_inputs [$driver getInst]]}]
        if {[llength $driver_inputs] != 1} {
          utl::error FLW 972 "eco: $where: leaf net [$leaf getName] has no buffer above it"
        }
        set net [[lindex $driver_inputs 0] getNet]
      } else {
        set net $leaf
      }
      puts "eco: $where: [eco_inst_name $inst]/$pin on [$net getName] (from [eco_inst_name $anchor])"
      eco_connect $iterm $net
    }
    @scan_en {
      if {$near ne "" && [$near findITerm SE] ne "NULL" && [[$near findITerm SE] getNet] ne "NULL"} {
        set anchor $near
      } else {
        set anchor [eco_nearest_register $x $y SE]
      }
      eco_connect $iterm [[$anchor findITerm SE] getNet]
    }
    @scan_in {
      if {![eco_is_flop $inst] || $pin ne "SI" || [lsearch -exact $new_cells $inst] < 0} {
        utl::error FLW 973 "eco: $where: @scan_in is for the SI pin of a new scan flop"
      }
      lappend scan_flops $inst
    }
    @tie_lo - @tie_hi {
      set kind [string range $token 5 end]
      set tie_name "[$inst getName]_tie_$kind"
      set tie [$block findInst $tie_name]
      if {$tie eq "NULL"} {
        set tie [odb::dbInst_create $block [$db findMaster [expr {$kind eq "lo" ? $tie_low : $tie_high}]] $tie_name]
        set tie_net [odb::dbNet_create $block "[$inst getName]_[expr {$kind eq "lo" ? "low" : "high"}]"]
        [$tie findITerm [expr {$kind eq "lo" ? $tie_low_pin : $tie_high_pin}]] connect $tie_net
        lassign [eco_center $inst] tie_x tie_y
        $tie setLocation $tie_x $tie_y
        $tie setPlacementStatus PLACED
        lappend new_cells $tie
      }
      eco_connect $iterm [[$tie findITerm [expr {$kind eq "lo" ? $tie_low_pin : $tie_high_pin}]] getNet]
    }
    default {
      utl::error FLW 974 "eco: $where: unknown token $token"
    }
  }
}

# NETS AFTER THE EDITS
# A net that lost all its pins goes. A net with loads but no driver is an
# error of the edit file. A start net that lost its loads is reported, since
# the change may leave logic behind it unused.
set dropped 0
set undriven {}
set unloaded {}
foreach name [array names eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    odb::dbNet_destroy $net
    unset eco_touched($name)
    incr dropped
  } elseif {$drivers != 1 && $loads > 0} {
    lappend undriven "$name ($drivers drivers)"
  } elseif {$loads == 0} {
    lappend unloaded [string map {\\ {}} $name]
  }
}
if {[llength $undriven] > 0} {
  utl::error FLW 975 "eco: [llength $undriven] nets have loads but not one driver: [lrange $undriven 0 9]"
}
puts "eco: $dropped nets without pins removed"
if {[llength $unloaded] > 0} {
  puts "eco: [llength $unloaded] nets drive nothing: [lrange $unloaded 0 19]"
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && !([$inst findITerm SI] eq $iterm && [lsearch -exact $scan_flops $inst] >= 0)} {
      utl::error FLW 976 "eco: input [[$iterm getMTerm] getName] of [eco_inst_name $inst] is not connected"
    }
  }
}

# NEW CLOCK GATES
# A new clock gate is copied for local clusters of its flops by the flow's
# own rule, as the base's gates were. The netlist's gate is sized for no
# load, so every copy takes the master of the base gate beside which the new
# gate stands, which drives a cluster of the same size.
set gates_before [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
source [file join [file dirname [info script]] gate_copies.tcl]
set gate_copies {}
foreach inst $new_cells {
  if {![eco_is_gate $inst]} {
    continue
  }
  set near $near_of($inst)
  if {$near ne "" && ![eco_is_gate $near] && [$near findITerm CLK] ne "NULL" && [[$near findITerm CLK] getNet] ne "NULL"} {
    set driver [eco_driver [[$near findITerm CLK] getNet]]
    set near [expr {$driver ne "" && [eco_is_gate [$driver getInst]] ? [$driver getInst] : ""}]
  }
  if {$near eq "" || ![eco_is_gate $near]} {
    puts "eco: [eco_inst_name $inst] keeps [[$inst getMaster] getName], no base gate beside it"
    continue
  }
  set master [$near getMaster]
  foreach copy [concat [list $inst] [lmap other [$block getInsts] {
      expr {[string match "[$inst getName]_copy_*" [$other getName]] ? $other : [continue]}}]] {
    $copy swapMaster $master
    if {$copy ne $inst} {
      lappend gate_copies $copy
    }
  }
  puts "eco: [eco_inst_name $inst] and its copies take [$master getName] from [eco_inst_name $near]"
}
set gates_after [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$gates_after - $gates_before != [llength $gate_copies]} {
  utl::error FLW 982 "eco: [expr {$gates_after - $gates_before}] clock gates copied, [llength $gate_copies] of them of new gates"
}

global_connect
eco_legalize
eco_write eco_2_edit

# SCAN CHAINS
# The chains of the base are read from its record. Each group of new flops
# goes into the chain of the nearest start flop of its clock domain, after
# that flop, so the chain runs prev -> new flops -> next.
set chains_in [open $::env(ECO_BASE_CHAINS) r]
set chain_names {}
while {[gets $chains_in line] >= 0} {
  if {[string match #* $line]} {
    set chain_title $line
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    chain {
      lassign $words - chain scan_in scan_out
      lappend chain_names $chain
      set chain_ports($chain) [list $scan_in $scan_out]
      set chain_cells($chain) {}
    }
    flop - lockup {
      lappend chain_cells($chain) [lrange $words 0 1]
    }
    default {
      utl::error FLW 977 "eco: cannot read the line '$line' of $::env(ECO_BASE_CHAINS)"
    }
  }
}
close $chains_in

proc eco_scan_output {kind name chain} {
  if {$kind eq "in"} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
  }
  set inst [eco_find Inst $name]
  set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

proc eco_scan_input {kind name chain} {
  if {$kind eq "out"} {
    return [[[ord::get_db_block] findInst "scan_out_and_$chain"] findITerm B]
  }
  [eco_find Inst $name] findITerm [expr {$kind eq "flop" ? "SI" : "D"}]
}

# Removed start flops leave their chain: the next element takes the scan
# output of the one before.
set removed_names [lmap item $removed {lindex $item 0}]
foreach chain $chain_names {
  set kept {}
  set cells $chain_cells($chain)
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] kind name
    if {[lsearch -exact $removed_names $name] < 0} {
      lappend kept [lindex $cells $index]
      continue
    }
    set before [expr {[llength $kept] > 0 ? [lindex $kept end] : [list in [lindex $chain_ports($chain) 0]]}]
    set after [expr {$index + 1 < [llength $cells] ? [lindex $cells $index+1] : [list out ""]}]
    eco_connect [eco_scan_input {*}$after $chain] [eco_scan_output {*}$before $chain]
    puts "eco: $name left scan chain $chain"
  }
  set chain_cells($chain) $kept
}

proc eco_feeds {net iterm} {
  if {$net eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set nets [list $net]
  for {set depth 0} {$depth < 3} {incr depth} {
    if {[lsearch -exact $nets [$iterm getNet]] >= 0} {
      return 1
    }
    set next {}
    foreach current $nets {
      foreach load [$current getITerms] {
        if {![$load isInputSignal] || [llength [eco_signal_inputs [$load getInst]]] != 1} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Groups of new flops within 20 um of each other.
set scan_reach [expr {20 * $dbu}]
set groups {}
foreach flop $scan_flops {
  set joined {}
  set rest {}
  foreach group $groups {
    set near 0
    foreach member $group {
      if {[eco_distance $member {*}[eco_center $flop]] <= $scan_reach} {
        set near 1
      }
    }
    if {$near} {
      set joined [concat $joined $group]
    } else {
      lappend rest $group
    }
  }
  set groups [concat $rest [list [concat $joined [list $flop]]]]
}

foreach chain $chain_names {
  set index 0
  foreach cell $chain_cells($chain) {
    lassign $cell kind name
    if {$kind eq "flop"} {
      set chain_place($name) [list $chain $index]
    }
    incr index
  }
}

foreach group $groups {
  set domains [lsort -unique [lmap flop $group {eco_clock_domain [[$flop findITerm CLK] getNet]}]]
  if {[llength $domains] != 1 || $domains eq ""} {
    utl::error FLW 978 "eco: new flops [lmap flop $group {eco_inst_name $flop}] have clock domains {$domains}"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex [eco_center $flop] 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex [eco_center $flop] 1}]] / [llength $group]}]

  # The flop before the group: the nearest start flop of the domain on a
  # chain whose output does not feed the next flop's data input, through
  # buffers and inverters, so that no synchronizer is split.
  set keyed {}
  foreach inst $eco_start_registers {
    if {[info exists chain_place([eco_inst_name $inst])]} {
      lappend keyed [list [eco_distance $inst $x $y] $inst]
    }
  }
  set previous ""
  foreach item [lsort -real -index 0 $keyed] {
    set inst [lindex $item 1]
    if {[eco_clock_domain [[$inst findITerm CLK] getNet]] ne $domains} {
      continue
    }
    lassign $chain_place([eco_inst_name $inst]) chain index
    set after [lindex $chain_cells($chain) $index+1]
    if {$after ne "" && [lindex $after 0] eq "flop"
        && [eco_feeds [[$inst findITerm QN] getNet] [[eco_find Inst [lindex $after 1]] findITerm D]]} {
      continue
    }
    set previous $inst
    break
  }
  if {$previous eq ""} {
    utl::error FLW 979 "eco: no chain flop of $domains for the new flops"
  }

  # Nearest neighbour order, starting from the flop before.
  set ordered {}
  set left $group
  set at $previous
  while {[llength $left] > 0} {
    set keyed [lmap flop $left {list [eco_distance $flop {*}[eco_center $at]] $flop}]
    set at [lindex [lsort -real -index 0 $keyed] 0 1]
    lappend ordered $at
    set left [lsearch -all -inline -not -exact $left $at]
  }

  lassign $chain_place([eco_inst_name $previous]) chain index
  set after [lindex $chain_cells($chain) $index+1]
  if {$after eq ""} {
    set after [list out ""]
  }
  set source [eco_scan_output flop [eco_inst_name $previous] $chain]
  foreach flop $ordered {
    eco_connect [$flop findITerm SI] $source
    set source [eco_scan_output flop [eco_inst_name $flop] $chain]
  }
  eco_connect [eco_scan_input {*}$after $chain] $source
  set chain_cells($chain) [linsert $chain_cells($chain) $index+1 {*}[lmap flop $ordered {list flop [eco_inst_name $flop]}]]
  foreach chain_name $chain_names {
    set position 0
    foreach cell $chain_cells($chain_name) {
      if {[lindex $cell 0] eq "flop"} {
        set chain_place([lindex $cell 1]) [list $chain_name $position]
      }
      incr position
    }
  }
  puts "eco: [llength $ordered] new flops into scan chain $chain after [eco_inst_name $previous], before [lindex $after 1]"
}

foreach flop $new_cells {
  if {[eco_is_flop $flop] && ([[$flop findITerm SI] getNet] eq "NULL" || [[$flop findITerm SE] getNet] eq "NULL")} {
    utl::error FLW 980 "eco: new flop [eco_inst_name $flop] has an open SI or SE pin"
  }
}

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} else {
  set chains_file [file join $::env(WORK_HOME) scan_chains.txt]
}
set chains_out [open $chains_file w]
puts $chains_out $chain_title
foreach chain $chain_names {
  set lines {}
  set parity 0
  set flops 0
  set lockups 0
  foreach cell $chain_cells($chain) {
    lassign $cell kind name
    if {$kind eq "flop"} {
      set parity [expr {1 - $parity}]
      incr flops
    } else {
      incr lockups
    }
    lappend lines "$kind $name $parity"
  }
  puts $chains_out "chain $chain [join $chain_ports($chain)] $flops $lockups"
  puts $chains_out [join $lines \n]
}
close $chains_out
eco_write eco_3_scan

# SPARE CELLS
source [file join [file dirname [info script]] eco_spares.tcl]
eco_write eco_4_spares

# REPAIR
# Repair works on the change alone: start cells, spare cells and every net
# that the change left as it was are dont_touch meanwhile, and start cells
# are LOCKED, so that the base's own near misses keep their cells and wires.
proc eco_hold_base {} {
  global eco_start_place eco_spare eco_touched eco_held_nets
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_start_place($name)] || [info exists eco_spare($name)]} {
      $inst setDoNotTouch 1
    } else {
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
    }
  }
  set eco_held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![info exists eco_touched([$net getName])] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend eco_held_nets $net
    }
  }
  puts "eco: repair may change [array size eco_touched] nets, [llength $eco_held_nets] are held"
  eco_lock
}

proc eco_release_base {} {
  global eco_start_place eco_start_dont_touch eco_spare eco_held_nets
  eco_unlock
  foreach net $eco_held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists eco_start_place($name)]} {
      $inst setDoNotTouch $eco_start_dont_touch($name)
    } elseif {[info exists eco_spare($name)]} {
      $inst setDoNotTouch $eco_spare($name)
    }
  }
}

# The spliced cones come from synthesis unsized, and one setup repair can
# stop short of the margin on them, so it runs again while the worst setup
# slack is under the margin.
proc eco_repair_setup {} {
  for {set round 0} {$round < 3} {incr round} {
    repair_timing_helper -setup -skip_last_gasp
    set worst [find_timing_paths -path_delay max -sort_by_slack]
    if {[get_property [lindex $worst 0] slack] >= $::env(SETUP_SLACK_MARGIN)} {
      break
    }
  }
}

set_dont_use $::env(DONT_USE_CELLS)
eco_hold_base
repair_design_helper
eco_repair_setup
repair_timing_helper -hold -skip_last_gasp
eco_release_base
global_connect
eco_legalize
check_placement -verbose
eco_slack_report repair
eco_write eco_5_repair

# ROUTE
# Every net on a new or resized cell, or with a pin that the change moved,
# loses its wires and is routed again.
proc eco_changed_nets {} {
  global eco_touched eco_start_place eco_start_master
  set changed [array names eco_touched]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists eco_start_place($name)] && $eco_start_master($name) eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $changed] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_unwire {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $reports/eco_route_drc.rpt

# The router can stop on a pin that it finds no way into (DRT-1231), also
# on nets that the change did not touch. Those nets lose their wires too,
# and the route runs again.
proc eco_route {route_args} {
  file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
  set routed 0
  for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      set routed 1
      break
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach {match name} [regexp -all -inline {net (\S+)} $message] {
      set net [eco_find Net [string trim $name {'".,:}]]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    foreach {match name} [regexp -all -inline {(?:instance|inst|pin) (\S+)/\S+} $message] {
      set inst [eco_find Inst [string trim $name {'".,:}]]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    if {[llength $nets] == 0} {
      error $message
    }
    puts "eco: DRT-1231, route attempt $attempt: [eco_unwire $nets] more nets unwired"
  }
  if {!$routed} {
    utl::error FLW 983 "eco: detailed route stopped three times on pins without access"
  }
  if {![file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
    utl::error FLW 984 "eco: detailed route wrote no violation report"
  }
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "eco: detailed route left $violations violations"
  if {$violations > 0} {
    utl::error FLW 981 "eco: detailed route left $violations violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  if {$antennas > 0} {
    utl::error FLW 985 "eco: $antennas antenna violations after the route, see $::env(REPORTS_DIR)/eco_antennas.log"
  }
}

set changed_nets [eco_changed_nets]
set unwired [eco_unwire $changed_nets]
puts "eco: [llength $changed_nets] changed nets, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
eco_route $route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
eco_check_moved
eco_write eco_6_route

# LAST FIXES
# Setup and hold at the endpoints of the change are measured on the
# extracted route. Where setup misses the margin, the repair runs again as
# above. An endpoint under the hold margin gets delay cells before its pin,
# one at a time. The route is then mended.
proc eco_extract {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc eco_misses {delay margin} {
  global eco_touched eco_start_place
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set inst [eco_find Inst [get_full_name [get_cells -of_objects $pin]]]
      set net [get_nets -quiet -of_objects $pin]
      set net [expr {$net eq "" ? "NULL" : [eco_find Net [get_full_name $net]]}]
      if {$inst eq "NULL" || ([info exists eco_start_place([$inst getName])]
          && ($net eq "NULL" || ![info exists eco_touched([$net getName])]))} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

eco_extract eco_6_route
eco_slack_report route

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cell HB1xp67_ASAP7_75t_R
set hold_cells 0
set setup_misses [eco_misses max $setup_margin]
set hold_misses [eco_misses min $hold_margin]
puts "eco: after the route, [dict size $setup_misses] setup and [dict size $hold_misses] hold endpoints of the change under the margins"
if {[dict size $setup_misses] > 0 || [dict size $hold_misses] > 0} {
  remove_fillers
  global_route -start_incremental
  eco_hold_base
  if {[dict size $setup_misses] > 0} {
    eco_repair_setup
    set hold_misses [eco_misses min $hold_margin]
  }
  dict for {pin slack} $hold_misses {
    for {set count 0} {$count < 4 && $slack < $hold_margin} {incr count} {
      set load [get_pins $pin]
      set place [lmap value [[eco_find Inst [get_full_name [get_cells -of_objects $load]]] getLocation] {expr {double($value) / $dbu}}]
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $load -location $place \
        -buffer_name eco_hold -net_name eco_hold_net]
      eco_touch [[$buffer findITerm A] getNet]
      eco_touch [[$buffer findITerm Y] getNet]
      incr hold_cells
      set slack Inf
      foreach corner $::env(CORNERS) {
        set paths [find_timing_paths -path_delay min -corner $corner -to $load]
        if {[llength $paths] > 0} {
          set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
        }
      }
    }
    puts [format "eco: hold at %s: %d delay cells, %.1f ps" $pin $count $slack]
  }
  eco_release_base
  global_connect
  eco_legalize
  set changed_nets [eco_changed_nets]
  eco_unwire $changed_nets
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_fix.rpt
  eco_route $route_args
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  eco_check_moved
  eco_extract eco_7_fix
}
puts "eco: $hold_cells delay cells at hold endpoints of the change"
set setup_left [dict size [eco_misses max $setup_margin]]
set hold_left [dict size [eco_misses min $hold_margin]]
puts "eco: at the end, $setup_left setup and $hold_left hold endpoints of the change under the margins"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_slack_report final
eco_write eco_7_fix

# RESULT FOR THE FINAL STEPS
# The flow's own final report and GDS merge take the layout from here.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
write_sdc -no_timestamp $results/6_final.sdc

# FIGURES
proc eco_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set figures [open $reports/eco_figures.txt w]
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![info exists eco_start_place($name)]} {
    lappend added $inst
  } elseif {$eco_start_master($name) ne $master} {
    lappend resized "[eco_inst_name $inst] $eco_start_master($name) $master"
  }
}
set kinds {}
foreach inst $added {
  set name [$inst getName]
  if {[info exists eco_spare($name)]} {
    dict incr kinds spare
  } elseif {[lsearch -exact $new_cells $inst] >= 0} {
    dict incr kinds edit
  } elseif {[lsearch -exact $gate_copies $inst] >= 0} {
    dict incr kinds "clock gate copy"
  } elseif {[string match eco_hold* $name]} {
    dict incr kinds hold
  } else {
    dict incr kinds repair
  }
}
puts $figures "cells_added [llength $added] ([join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }])"
puts $figures "cells_removed [llength $removed]"
foreach item $removed {
  puts $figures "  removed [lindex $item 0] [lindex $item 1] at [expr {[lindex $item 2] / double($dbu)}] [expr {[lindex $item 3] / double($dbu)}]"
}
puts $figures "cells_resized [llength $resized]"
foreach item $resized {
  puts $figures "  resized $item"
}
set sized 0
foreach inst $new_cells {
  if {[info exists edit_master($inst)] && [[$inst getMaster] getName] ne $edit_master($inst)} {
    incr sized
  }
}
puts $figures "new cells of another master than the edit file's: $sized (clock gates and repair)"
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_start_place($name)] && $eco_start_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts $figures "cells_moved $moved"
puts $figures "nets_rerouted [llength [eco_changed_nets]]"
puts $figures [format "spare_groups %d, %.1f um2, %.2f%% of the base's %.1f um2 of standard cells" \
  $spare_group_count $spare_area [expr {100.0 * $spare_area / $start_area}] $start_area]
set end_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set end_area [expr {$end_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $figures [format "cell_area %.1f um2 after the change, %.1f um2 before" $end_area $start_area]
puts $figures "delay_cells_last_fix $hold_cells"
puts $figures "endpoints of the change under the margins ($setup_margin ps setup, $hold_margin ps hold): setup $setup_left, hold $hold_left"
foreach corner $::env(CORNERS) {
  foreach {side delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    puts $figures [format "slack %-5s %-5s %7.1f ps" $corner $side [get_property [lindex $worst 0] slack]]
  }
}

# Clock arrival of the new registers against the mean of the start
# registers of core_clk, midway between early and late.
set new_registers [lmap inst $new_cells {expr {[eco_is_flop $inst] ? $inst : [continue]}}]
foreach corner $::env(CORNERS) {
  set values {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [eco_find Inst [get_full_name $cell]]
    if {[get_property $cell is_macro] || $inst eq "NULL" || ![info exists eco_start_place([$inst getName])]} {
      continue
    }
    set value [eco_latency $pin $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $figures [format "clock %-5s core_clk start registers: %d, mean %.1f ps, from %.1f to %.1f ps" $corner \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  foreach inst $new_registers {
    set value [eco_latency [get_pins "[get_full_name [get_cells [eco_inst_name $inst]]]/CLK"] $corner]
    if {$value eq ""} {
      puts $figures [format "clock %-5s %s: no core_clk arrival" $corner [eco_inst_name $inst]]
    } else {
      puts $figures [format "clock %-5s %s: %.1f ps, %+.1f ps from the mean" $corner [eco_inst_name $inst] $value [expr {$value - $mean}]]
    }
  }
}
close $figures
puts [exec cat $reports/eco_figures.txt]
