source [file join [file dirname [info script]] check_load.tcl]

# GLOBAL-ROUTE CONGESTION OF A ROUTED LAYOUT
# The detailed wires of the signal and clock nets are taken off, and the
# global router routes every net again with the flow's settings: a 25%
# capacity adjustment on M2 to M7, signals on M2 to M7, clocks on M4 to M7.
# An ECO's incremental global route stores no congestion of its own, so this
# route reads the congestion of the ECO layout and of its base in the same
# way. The figures are a reading. The check fails only where an edge is
# short of tracks, which detailed routing could not mend, or where the
# router's table cannot be read. CHECK_MAX_LAYER (M7 unless set) serves the
# self-test.
set def_file [check_env route_congestion CHECK_DEF]
set report [check_env route_congestion CHECK_REPORT]
set max_layer [expr {[info exists ::env(CHECK_MAX_LAYER)] ? $::env(CHECK_MAX_LAYER) : "M7"}]
set block [check_read_layout route_congestion $def_file]

set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
if {$unwired == 0} {
  check_error route_congestion "$def_file holds no routed net"
}
puts "route_congestion: $def_file, $unwired nets unwired, layers M2 to $max_layer"

set_global_routing_layer_adjustment M2-$max_layer 0.25
set_routing_layers -signal M2-$max_layer
set_routing_layers -clock M4-$max_layer
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report
