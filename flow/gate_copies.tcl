# REGISTER CLOCK GATES AT THEIR SINKS
# A register group's gate drives flops spread over its unit, and the tree
# under one gate took three levels and 100 ps at SS, which put the core
# clock's insertion over 380 ps. Each gate is copied so that every copy
# drives a local cluster of at most FLOW_GATE_CLUSTER flops, split by halving
# the longer side, and the copy goes to the cluster's centre, one level above
# its sinks.
# This runs before the scan chains are stitched, which keep each copy's
# flops together.
set block [ord::get_db_block]
set gate_cluster_size $::env(FLOW_GATE_CLUSTER)

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list {*}[sink_center $sink] $sink]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 2}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 2}]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copy_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set other 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr other
    } else {
      lappend sinks $iterm
    }
  }
  if {$other > 0 || [llength $sinks] <= $gate_cluster_size} {
    continue
  }
  set clusters [split_sinks $sinks $gate_cluster_size]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        $sink disconnect
        $sink connect $net
      }
      incr copy_count
    }
    set x_total 0
    set y_total 0
    foreach sink $cluster {
      lassign [sink_center $sink] x y
      incr x_total $x
      incr y_total $y
    }
    set size [llength $cluster]
    $copy setLocation [expr {$x_total / $size}] [expr {$y_total / $size}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "clock gates: [llength $gates] clock gates, $copy_count copies added for clusters of at most $gate_cluster_size flops"
