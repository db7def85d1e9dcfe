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
# Macro row along the north edge and the band below it, for the floorplan
# check (distances in um, as in flow/macros_i2.tcl)
LEVEL_ROW_MASTER = fakeram_256x128
LEVEL_ROW_MACROS = 12
LEVEL_ROW_CHANNEL = 12.0
LEVEL_ROW_BACK_GAP = 1.08
LEVEL_ROW_SIDE_GAP = 2.7
LEVEL_BAND_SOUTH_STRIP = 2.7
