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
# The row of 84 um macros takes the north part of each side edge, so the tap
# pins start at the core's south edge, and there is no south engine row.
LEVEL_TAP_PINS = south
LEVEL_ENGINE_BANDS = 0
# Hierarchical path of whitethroat in the own checks' benches
LEVEL_CORE = dut.u_tlc
