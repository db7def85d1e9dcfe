# WHITETHROAT_I2, TWO INTERVALS
# The wrapper whitethroat_i2 holds whitethroat as u_tlc with INTERVALS = 2,
# so each tap has four interval banks of one lane.
LEVEL_DESIGN = designs/whitethroat_i2.json
LEVEL_INTERVALS = 2
LEVEL_MACROS = 30
LEVEL_MACRO_CLOCK_PINS = 40
LEVEL_MACRO_PLACEMENT = macros_i2.tcl
LEVEL_CLOCK_GATES = 108
LEVEL_DOC_SUFFIX = _i2
