# WHITETHROAT_I2, ECO 1
# The routed whitethroat_i2 of release 1.2 (run 013) with the same change
# as whitethroat_eco1.
include levels/whitethroat_i2.mk
LEVEL_TOP = whitethroat_i2
ECO_BASE_LEVEL = whitethroat_i2
ECO_BASE_DEF_SHA256 = d254d63771a06d079f6855bc5048e051c14a50faa837391e8d88b9eecb4369a1
LEVEL_SRC = $(ECO_SRC)
LEVEL_STALL_COUNTER = 1
LEVEL_DESIGN = $(ECO_SRC)/designs/whitethroat_i2.json
LEVEL_CLOCK_GATES = 109
LEVEL_DOC_SUFFIX = _i2_eco1
ECO_REGISTER_PREFIX = u_tlc.
