set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set started [clock milliseconds]

proc scan_is_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a clock net back through buffers, inverters and clock gates. Gives
# the input port that it starts from, or the first cell with several inputs.
proc scan_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan stitching: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs [scan_inputs $inst]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  error "scan stitching: clock net [$net getName] is too deep to trace"
}

# The domain of a clock net is the functional clock port behind its root
# clock mux, which must also see scan_clk.
proc scan_domain {net} {
  global scan_domain_of
  set name [$net getName]
  if {[info exists scan_domain_of($name)]} {
    return $scan_domain_of($name)
  }
  lassign [scan_clock_source $net] kind source
  if {$kind eq "port"} {
    error "scan stitching: clock net $name comes from port $source without a clock mux"
  }
  set ports {}
  foreach iterm [scan_inputs $source] {
    lassign [scan_clock_source [$iterm getNet]] input_kind input_source
    if {$input_kind eq "port"} {
      lappend ports $input_source
    }
  }
  set ports [lsort -unique $ports]
  set functional [lsearch -all -inline -not -regexp $ports {^scan_(clk|mode)$}]
  if {[lsearch $ports scan_clk] < 0 || [llength $functional] != 1} {
    error "scan stitching: [$source getName] on clock net $name is no clock mux (inputs from $ports)"
  }
  set scan_domain_of($name) [lindex $functional 0]
  return $scan_domain_of($name)
}

# Flops and input ports within a few gates upstream of a net, not counting
# buffers and inverters. Gives "" when the cone is larger, since no
# synchronizer stage sits behind such logic.
proc scan_fanin {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set gates 0
  set cells 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set port [scan_input_port $current]
    if {$port ne ""} {
      lappend ports $port
      continue
    }
    set driver [scan_driver $current]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      lappend flops $inst
      continue
    }
    set inputs [scan_inputs $inst]
    if {[[$inst getMaster] isBlock] || [incr cells] > 64} {
      return ""
    }
    if {[llength $inputs] > 1 && [incr gates] > 6} {
      return ""
    }
    foreach iterm $inputs {
      lappend nets [$iterm getNet]
    }
  }
  return [list $flops $ports]
}

# Flops within a few gates downstream of a flop's output, again not counting
# buffers and inverters, or "" when the output reaches a port, a macro or
# wider logic.
proc scan_fanout {flop} {
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    return ""
  }
  set flops {}
  set nets [list $output]
  set gates 0
  set cells 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[llength [$current getBTerms]] > 0} {
      return ""
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_flop $inst]} {
        if {[lsearch -exact $flops $inst] < 0} {
          lappend flops $inst
        }
        continue
      }
      if {[[$inst getMaster] isBlock] || [incr cells] > 64} {
        return ""
      }
      if {[llength [scan_inputs $inst]] > 1 && [incr gates] > 6} {
        return ""
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $flops
}

# SCAN FLOPS AND THEIR DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "scan stitching: [$inst getName] is not placed"
  }
  lappend flops $inst
  set domain_of($inst) [scan_domain [[$inst findITerm CLK] getNet]]
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  error "scan stitching: only $flop_total scan flops for $chain_count chains"
}

# SYNCHRONIZER STAGES
# A first stage takes a flop of another domain or an input port within a few
# gates. Its later stages are the single flops that each stage feeds. A group
# is stitched whole and in order, never at the head of a chain or behind a
# lockup latch, so that every stage but the last feeds only the next one.
set scan_ports {scan_in scan_en scan_mode}
set first_stages {}
foreach flop $flops {
  set fanin [scan_fanin [[$flop findITerm D] getNet]]
  if {$fanin eq ""} {
    continue
  }
  lassign $fanin sources ports
  set foreign 0
  foreach source $sources {
    if {$domain_of($source) ne $domain_of($flop)} {
      set foreign 1
    }
  }
  foreach port $ports {
    if {[lsearch $scan_ports [regsub {\[.*} $port {}]] < 0} {
      set foreign 1
    }
  }
  if {$foreign} {
    set first_stage($flop) 1
    lappend first_stages $flop
  }
}

foreach flop $first_stages {
  set stage $flop
  for {set depth 1} {$depth < 4} {incr depth} {
    set next [scan_fanout $stage]
    if {[llength $next] != 1 || $domain_of($next) ne $domain_of($flop) || [info exists stage_before($next)]} {
      break
    }
    set stage_after($stage) $next
    set stage_before($next) $stage
    set stage $next
  }
}

set groups {}
foreach flop $first_stages {
  if {[info exists stage_before($flop)]} {
    continue
  }
  set group [list $flop]
  set grouped($flop) 1
  while {[info exists stage_after([lindex $group end])] && [llength $group] < 4} {
    set next $stage_after([lindex $group end])
    lappend group $next
    set grouped($next) 1
  }
  lappend groups $group
}
foreach flop $flops {
  if {![info exists grouped($flop)]} {
    lappend groups [list $flop]
  }
}

# ORDER BY PLACEMENT
# Each domain is swept in columns from west to east, up one column and down
# the next. The column width sqrt(3 A / n) balances the sweep along the
# columns against the zigzag across them.
proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach group $groups {
  set domain $domain_of([lindex $group 0])
  lappend domain_groups($domain) $group
}
set domains {}
foreach domain [array names domain_groups] {
  set x_sum 0.0
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach group $domain_groups($domain) {
    lassign [scan_center [lindex $group 0]] x y
    set x_sum [expr {$x_sum + $x}]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set count [llength $domain_groups($domain)]
  set area [expr {($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height)}]
  set column [expr {max($row_height, sqrt(3.0 * $area / $count))}]

  # The flops behind one clock gate stay together, swept at the place of
  # their centre, so that a chain crosses between gated branches, whose
  # clocks arrive apart, as seldom as it can. Each ungated flop is a cluster
  # of its own.
  array unset members
  foreach group $domain_groups($domain) {
    set clock_net [[[lindex $group 0] findITerm CLK] getNet]
    set driver [scan_driver $clock_net]
    if {$driver ne "" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      set cluster [$clock_net getName]
    } else {
      set cluster [[lindex $group 0] getName]
    }
    set cluster_of($group) $cluster
    lappend members($cluster) $group
  }
  foreach cluster [array names members] {
    set x_total 0.0
    set y_total 0.0
    foreach group $members($cluster) {
      lassign [scan_center [lindex $group 0]] member_x member_y
      set x_total [expr {$x_total + $member_x}]
      set y_total [expr {$y_total + $member_y}]
    }
    set size [llength $members($cluster)]
    set cluster_index [expr {int(($x_total / $size - $x_min) / $column)}]
    set cluster_y [expr {$y_total / $size}]
    set cluster_key($cluster) [list $cluster_index [expr {$cluster_index % 2 == 0 ? $cluster_y : -$cluster_y}]]
  }

  set keyed {}
  foreach group $domain_groups($domain) {
    lassign [scan_center [lindex $group 0]] x y
    set index [expr {int(($x - $x_min) / $column)}]
    set along [expr {$index % 2 == 0 ? $y : -$y}]
    lassign $cluster_key($cluster_of($group)) cluster_index cluster_along
    lappend keyed [list $cluster_index $cluster_along $cluster_of($group) [expr {$index * 1e9 + $along}] $group]
  }
  set ordered {}
  set keyed [lsort -real -index 3 $keyed]
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 4]
  }

  # A domain starts with a plain flop, because a lockup latch or a scan
  # input comes before it.
  set plain [lsearch -exact -not [lmap group $ordered {info exists first_stage([lindex $group 0])}] 1]
  if {$plain < 0} {
    error "scan stitching: domain $domain holds synchronizer stages only"
  }
  if {$plain > 0} {
    set ordered [linsert [lreplace $ordered $plain $plain] 0 [lindex $ordered $plain]]
  }
  set sequence($domain) $ordered
  lappend domains [list $domain [expr {$x_sum / $count}]]
}

# CHAINS
# The domains follow each other from west to east and the sequence is cut
# into equal chains, so a chain changes clock tree only where a domain ends.
# Chains of the small domains alone would lengthen the core's chains, which
# set the shift time.
set units {}
foreach item [lsort -real -index 1 $domains] {
  set domain [lindex $item 0]
  foreach group $sequence($domain) {
    lappend units $group
  }
}

set cuts {0}
set flop_position 0
set position 0
foreach group $units {
  set starts($position) $flop_position
  incr flop_position [llength $group]
  incr position
}
set starts($position) $flop_position

# A chain starts at the nearest unit that is no synchronizer stage.
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set target [expr {round(double($chain) * $flop_total / $chain_count)}]
  set nominal [lindex $cuts end]
  while {$nominal < [llength $units] && $starts($nominal) < $target} {
    incr nominal
  }
  set cut -1
  for {set step 0} {$step <= 64 && $cut < 0} {incr step} {
    foreach candidate [list [expr {$nominal - $step}] [expr {$nominal + $step}]] {
      if {$candidate > [lindex $cuts end] && $candidate < [llength $units] && ![info exists first_stage([lindex $units $candidate 0])]} {
        set cut $candidate
        break
      }
    }
  }
  if {$cut < 0} {
    error "scan stitching: no place to start chain $chain"
  }
  lappend cuts $cut
}
lappend cuts [llength $units]

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_place_at {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_mode [$block findNet scan_mode]
if {$scan_mode eq "NULL"} {
  error "scan stitching: the design has no scan_mode net"
}

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chains_file $::env(SCAN_CHAINS_FILE)
} else {
  set chains_file [file join $::env(WORK_HOME) scan_chains.txt]
}
file mkdir [file dirname $chains_file]
set description [open $chains_file w]
puts $description "# chain scan_in scan_out flops lockups, then each cell with the inversions from scan_in to its output"

set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_units [lrange $units [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set cells {}
  set previous ""
  foreach group $chain_units {
    foreach flop $group {
      if {$previous ne "" && $domain_of($previous) ne $domain_of($flop)} {
        lappend cells [list lockup $previous]
      }
      lappend cells [list flop $flop]
      set previous $flop
    }
  }

  # SCAN INPUT
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    error "scan stitching: no port scan_in\[$chain\]"
  }
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [scan_net $block "scan_in\[$chain\]"]
    $in_port connect $source
  }

  # STITCH
  set lines {}
  set parity 0
  set flop_count 0
  set lockups 0
  set last_flop ""
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind eq "lockup"} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      scan_place_at $latch $inst
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set source [scan_net $block "${name}_q"]
      [$latch findITerm Q] connect $source
      lappend lines "lockup $name $parity"
      incr lockups
      continue
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $source
    }
    set parity [expr {1 - $parity}]
    lappend lines "flop [string map {\\ {}} [$inst getName]] $parity"
    incr flop_count
    set last_flop $inst
  }

  # SCAN OUTPUT
  # Synthesis leaves scan_out as a constant, since its chain bits are tied
  # low in the RTL. The constant's driver is cut off the port, and an AND
  # with scan_mode takes its place, so that the port stays low in func.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan stitching: no port scan_out\[$chain\]"
  }
  # Each port gets a net of its own name. A net that synthesis shared
  # between ports keeps another port's name, which a netlist written from
  # the DEF reads as that port driven twice.
  # Buffer removal can leave the port on the tie net that also feeds
  # registers with a constant input. That net keeps its readers and its tie
  # under a name of its own, and only the port leaves it.
  set port_net [$out_port getNet]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 1} {
    set readers 0
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr readers
      }
    }
    if {$readers > 0} {
      $port_net rename "scan_out_${chain}_constant"
      puts "scan stitching: scan_out\[$chain\] left a constant net with $readers readers"
      set port_net NULL
    } else {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        lappend orphans [[$iterm getInst] getName]
      }
    }
  }
  $out_port disconnect
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] == 0 && [llength [$port_net getITerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $out_port connect $port_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_and_$chain"]
  scan_place_at $gate $last_flop
  [$gate findITerm A] connect $scan_mode
  [$gate findITerm B] connect $source
  set gate_net [scan_net $block "scan_out_${chain}_gate"]
  [$gate findITerm Y] connect $gate_net

  # A port must meet a buffer before any logic, so the gate drives the port
  # through one, which the repair must keep. The buffer stands at the port,
  # since at the chain's last flop the kept wire to a far port broke the
  # slew limit. The gate's wire to it is left to the repair.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set out_pins [$out_port getBPins]
  if {[llength $out_pins] == 0} {
    error "scan stitching: port scan_out\[$chain\] is not placed"
  }
  set pin_box [[lindex $out_pins 0] getBBox]
  set core_box [$block getCoreArea]
  set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$buffer_master getWidth])}]
  set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1

  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count $lockups"
  puts $description [join $lines \n]
  set domain_list {}
  foreach cell $cells {
    if {[lindex $cell 0] eq "flop"} {
      lappend domain_list $domain_of([lindex $cell 1])
    }
  }
  set chain_domains {}
  foreach domain [lsort -unique $domain_list] {
    lappend chain_domains "$domain [llength [lsearch -all -exact $domain_list $domain]]"
  }
  puts [format "scan chain %2d: %5d flops, %d lockup latches (%s)" $chain $flop_count $lockups [join $chain_domains ", "]]
  incr lockup_total $lockups
}
close $description

# CLEAN UP
# Ties and buffers that only fed scan_out go, and so do the cells that fed
# only them in turn.
while {[info exists orphans] && [llength $orphans] > 0} {
  set orphans [lassign $orphans name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[scan_is_flop $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
  }
  if {$loaded} {
    continue
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } elseif {$net ne "NULL" && [$iterm isInputSignal]} {
      set driver [scan_driver $net]
      if {$driver ne ""} {
        lappend upstream [[$driver getInst] getName]
      }
    }
  }
  odb::dbInst_destroy $inst
  lappend orphans {*}$upstream
}

# SUPPLIES
# The latches, gates and buffers made here came after the grid's connection.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# SUMMARY
foreach flop $flops {
  incr domain_count($domain_of($flop))
}
foreach domain [lsort [array names domain_count]] {
  puts [format "scan domain %-10s %6d flops" $domain $domain_count($domain)]
}
puts [format "scan stitching: %d flops in %d chains, %d lockup latches, %d first stages kept in order, %.1f s" \
  $flop_total $chain_count $lockup_total [llength $first_stages] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "scan stitching: chains written to $chains_file"
