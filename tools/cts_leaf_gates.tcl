# The tree builder takes the clock gates that the flow lists as leaves of
# the tree, and builds no buffer below them.
set_cts_config -leaf_gates [get_cells $clock_gates]
