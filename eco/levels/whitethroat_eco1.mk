# WHITETHROAT, ECO 1
# The routed whitethroat of release 1.2 (run 011) with the event stall
# counter, the revision field and spare cells, made by the ECO stage of the
# flow from the patched copy of the RTL.
include levels/whitethroat.mk
LEVEL_TOP = whitethroat
ECO_BASE_LEVEL = whitethroat
ECO_BASE_DEF_SHA256 = 7b52ce408a810296e1c5c27383bb2c82a0166e9ffeea3e59d0b37d775d1ac775
LEVEL_SRC = $(ECO_SRC)
LEVEL_STALL_COUNTER = 1
LEVEL_DESIGN = $(ECO_SRC)/design.json
LEVEL_CLOCK_GATES = 117
LEVEL_DOC_SUFFIX = _eco1
ECO_REGISTER_PREFIX =
