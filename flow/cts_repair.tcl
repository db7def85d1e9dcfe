# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK LEAD BOUND
# The tree builds a macro pin's lead one level above the registers, and on
# the speed grade's layouts it came out up to 37.4 ps for the 26 ps asked,
# over the 30 ps bound and the 50 ps of skew. Where the level sets a limit,
# each macro clock pin that leads the register mean of its clock by more
# gets a small buffer ahead of its own gate, which takes about 15 ps off.
if {$::env(FLOW_LEAD_LIMIT) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Both corners are loaded here, so a latency is midway between the fast
  # corner's early and the slow corner's late arrival, and a lead reads
  # about a tenth under its value at SS.
  proc clock_latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }

  proc functional_clock {pin} {
    set names [lsearch -all -inline -not -exact [lmap clock [get_property $pin clocks] {get_name $clock}] scan_clk]
    expr {[llength $names] == 1 ? [lindex $names 0] : ""}
  }

  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fake* $ref] || [string match ICG* $ref] || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    set clock [functional_clock $pin]
    if {$clock ne ""} {
      lappend register_latencies($clock) [clock_latency $pin]
    }
  }
  set trimmed 0
  foreach cell [get_cells -hierarchical *] {
    if {![string match fake* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
      set clock [functional_clock $pin]
      if {$clock eq "" || ![info exists register_latencies($clock)]} {
        continue
      }
      set values $register_latencies($clock)
      set lead [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [clock_latency $pin]}]
      if {$lead <= $::env(FLOW_LEAD_LIMIT)} {
        continue
      }
      set gate ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq ""} {
        utl::error FLW 939 "clock tree: [get_full_name $pin] leads by [format %.1f $lead] ps and has no clock gate of its own"
      }
      lassign [$gate getLocation] x y
      set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL \
        -load_pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_lead_$trimmed -net_name macro_lead_net_$trimmed]
      set_dont_touch $buffer
      puts [format "clock tree: %s leads its registers by %.1f ps, a buffer goes ahead of its gate" [get_full_name $pin] $lead]
      incr trimmed
    }
  }
  puts "clock tree: $trimmed macro clock pins over the lead limit of $::env(FLOW_LEAD_LIMIT) ps"
  estimate_parasitics -placement
}

# REPAIR
# Setup is repaired first, so that hold repair pads only paths that stay
# short, and then with a small margin.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
