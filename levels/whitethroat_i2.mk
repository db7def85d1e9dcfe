# WHITETHROAT_I2, TWO INTERVALS
# The wrapper whitethroat_i2 holds whitethroat as u_tlc with INTERVALS = 2,
# so each tap has four interval banks of one lane.
LEVEL_DESIGN = designs/whitethroat_i2.json
LEVEL_INTERVALS = 2
LEVEL_MACROS = 30
LEVEL_MACRO_CLOCK_PINS = 40
LEVEL_MACRO_PLACEMENT = macros_i2.tcl
LEVEL_CLOCK_GATES = 109
LEVEL_DOC_SUFFIX = _i2
LEVEL_STALL_COUNTER = 1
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
# Die, rows and pins of the released layout, which the floorplan keeps
LEVEL_OUTLINE = outline/whitethroat_i2.def
# Synchronizer stages side by side, and spare groups placed before the tree
LEVEL_SYNC_STAGES = 1
LEVEL_SPARES = 1
# Own check: the stages of a synchronizer chain within 20 um of each other
LEVEL_SYNC_SPAN_UM = 20
