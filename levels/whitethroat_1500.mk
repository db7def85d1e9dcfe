# WHITETHROAT AT 1.5 GHZ
# Release 1.3's function with the speed grade's timing changes, laid out
# afresh in the outline and pins of run 014. The cell and its views keep the
# block's name, so the chip instantiates either grade.
include levels/whitethroat.mk
LEVEL_TOP = whitethroat
LEVEL_SRC = $(SPEED_SRC)
LEVEL_DESIGN = $(SPEED_SRC)/design.json
LEVEL_STALL_COUNTER = 1
LEVEL_CLOCK_GATES = 117
LEVEL_DOC_SUFFIX = _1500
# Die, rows, pins and macros of run 014, which the floorplan keeps
LEVEL_OUTLINE = speed/outline.def
# The level of the other kind whose design must fail this level's self-tests
LEVEL_OTHER = whitethroat_i2_eco1
# Synchronizer stages side by side, and spare groups placed before the tree
LEVEL_SYNC_STAGES = 1
LEVEL_SPARES = 1
# Own checks: the stages of a synchronizer chain within 20 um of each other,
# and every clock gate of the core and tap trees at one level
LEVEL_SYNC_SPAN_UM = 20
LEVEL_CLOCK_GATES_ONE_LEVEL = 1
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
