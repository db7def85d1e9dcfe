# SYNCHRONIZER STAGES TOGETHER
# Global placement pulls a chain's first stage towards the signal that it
# samples and its last stage towards the loads, so the stages of a reset
# synchronizer stood up to 143 um apart. Every stage of a chain goes to the
# place of its last stage, which the loads chose, and the legalizer sets
# them side by side. A chain is one reset synchronizer or one bit of a word
# synchronizer, named by stage as synthesis keeps the RTL's path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_pattern {^(.*)\.stage\[(\d+)\](\[\d+\])?(\$.*)?$}

set chains [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $stage_pattern $name -> instance stage bit]} {
    continue
  }
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set chains "$instance$bit" $stage $inst
}

set gathered 0
set spread_worst 0.0
set worst_chain none
dict for {chain stages} $chains {
  set indices [lsort -integer [dict keys $stages]]
  if {[llength $indices] < 2 || [lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
    utl::error FLW 935 "synchronizer stages: $chain has stages $indices"
  }
  set last [dict get $stages [lindex $indices end]]
  lassign [$last getLocation] x y
  set spread 0
  foreach index $indices {
    set inst [dict get $stages $index]
    lassign [$inst getLocation] inst_x inst_y
    set spread [expr {max($spread, abs($inst_x - $x) + abs($inst_y - $y))}]
    $inst setLocation $x $y
  }
  set spread [expr {double($spread) / $dbu}]
  if {$spread > $spread_worst} {
    set spread_worst $spread
    set worst_chain $chain
  }
  incr gathered
}
if {$gathered == 0} {
  utl::error FLW 936 "synchronizer stages: no chain found"
}
puts [format "synchronizer stages: %d chains gathered at their last stages, %.1f um the widest before (%s)" \
  $gathered $spread_worst $worst_chain]
