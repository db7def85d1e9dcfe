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
