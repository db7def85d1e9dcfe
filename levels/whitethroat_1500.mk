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
