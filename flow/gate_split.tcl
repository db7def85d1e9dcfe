# CLOCK GATE COPIES BY SPAN
# A cluster of at most FLOW_GATE_CLUSTER flops still spread over up to
# 120 um where its flops stand apart, and the tree builder then put up to
# seven buffers below its gate. A cluster whose box is wider and taller than
# FLOW_GATE_SPAN together is halved across its longer side until every part
# fits, and each part gets a copy of the gate at its centre. It runs after
# gate_copies.tcl, whose sink_center it uses.
set block [ord::get_db_block]
set span_limit [expr {$::env(FLOW_GATE_SPAN) * [$block getDbUnitsPerMicron]}]

proc span_of {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_by_span {sinks limit} {
  lassign [span_of $sinks] x_span y_span
  if {[llength $sinks] < 2 || $x_span + $y_span <= $limit} {
    return [list $sinks]
  }
  set keyed [lmap sink $sinks {list {*}[sink_center $sink] $sink}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 2}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 2}]
  return [concat [split_by_span $low $limit] [split_by_span $high $limit]]
}

# Copies are numbered on from the highest copy of the same gate.
set last_copy [dict create]
set gate_insts {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gate_insts $inst
  set name [$inst getName]
  set base [regsub {_copy_\d+$} $name {}]
  set index [expr {[regexp {_copy_(\d+)$} $name -> number] ? $number : 0}]
  if {![dict exists $last_copy $base] || [dict get $last_copy $base] < $index} {
    dict set last_copy $base $index
  }
}

set split_count 0
set added_count 0
foreach gate $gate_insts {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set macro_sinks 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_sinks
    } else {
      lappend sinks $iterm
    }
  }
  if {$macro_sinks > 0 || [llength $sinks] < 2} {
    continue
  }
  set parts [split_by_span $sinks $span_limit]
  if {[llength $parts] == 1} {
    continue
  }
  incr split_count
  set base [regsub {_copy_\d+$} [$gate getName] {}]
  set base_net [regsub {_copy_\d+$} [$gated_net getName] {}]
  set first 1
  foreach part $parts {
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set index [expr {[dict get $last_copy $base] + 1}]
      dict set last_copy $base $index
      set copy [odb::dbInst_create $block [$gate getMaster] "${base}_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      if {[$block findNet "${base_net}_copy_$index"] ne "NULL"} {
        utl::error FLW 937 "clock gates: net ${base_net}_copy_$index exists already"
      }
      set net [odb::dbNet_create $block "${base_net}_copy_$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        $sink disconnect
        $sink connect $net
      }
      incr added_count
    }
    set x_total 0
    set y_total 0
    foreach sink $part {
      lassign [sink_center $sink] x y
      incr x_total $x
      incr y_total $y
    }
    $copy setLocation [expr {$x_total / [llength $part]}] [expr {$y_total / [llength $part]}]
    $copy setPlacementStatus PLACED
  }
}
global_connect
puts "clock gates: $split_count clusters wider than $::env(FLOW_GATE_SPAN) um split, $added_count copies added"
