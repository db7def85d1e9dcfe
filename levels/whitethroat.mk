# WHITETHROAT, FOUR INTERVALS
LEVEL_DESIGN = design.json
LEVEL_INTERVALS = 4
LEVEL_MACROS = 38
LEVEL_MACRO_CLOCK_PINS = 48
LEVEL_MACRO_PLACEMENT = macros.tcl
LEVEL_CLOCK_GATES = 117
LEVEL_DOC_SUFFIX =
LEVEL_STALL_COUNTER = 1
# Hierarchical path of whitethroat in the own checks' benches
LEVEL_CORE = dut
# Die, rows and pins of the released layout, which the floorplan keeps
LEVEL_OUTLINE = outline/whitethroat.def
# Synchronizer stages side by side, and spare groups placed before the tree
LEVEL_SYNC_STAGES = 1
LEVEL_SPARES = 1
# Own check: the stages of a synchronizer chain within 20 um of each other
LEVEL_SYNC_SPAN_UM = 20
# Clock gate clusters at most 45 um across, every gate driving its sinks
# directly, and 8 ps of macro clock lead asked of the flow table
LEVEL_GATE_SPAN = 45
LEVEL_GATE_LEAVES = 1
LEVEL_TABLE_LEAD = 8
# The tree builder's skew bound in ps. At 30 it pads branches with chains of
# buffers, which took the core clock's insertion to 414 ps at SS.
LEVEL_CTS_MAX_SKEW = 35
# Macro clock pins that lead by more than 25 ps after the tree, as the flow
# reads both corners at once, get a buffer ahead of their gate. That is
# about 28 ps at SS, 2 ps inside the 30 ps bound.
LEVEL_LEAD_LIMIT = 25
