# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
