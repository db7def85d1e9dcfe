# WHITETHROAT AT 1.5 GHZ
# The block with the speed grade's timing changes, laid out in the outline
# and pins of whitethroat. The cell and its views keep the block's name, so
# the chip instantiates either grade.
include levels/whitethroat.mk
LEVEL_TOP = whitethroat
LEVEL_SRC = $(SPEED_SRC)
LEVEL_DESIGN = $(SPEED_SRC)/design.json
LEVEL_DOC_SUFFIX = _1500
# The level of the other kind whose design must fail this level's self-tests
LEVEL_OTHER = whitethroat_i2
# Own check: every clock gate of the core and tap trees at one level
LEVEL_CLOCK_GATES_ONE_LEVEL = 1
# The tree builder's leaf clusters at most 45 um across, as the gate
# clusters, so that no leaf net joins clock gates in different macro
# channels or drives a wide group of flops. Such leaves are the slowest
# stage of the core clock's tree, and the tree is balanced to them.
LEVEL_CTS_LEAF_SPAN = 45
