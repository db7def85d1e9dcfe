FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
# The make call names the level. The design is the level's top, whose name
# a speed grade shares with the block, and the folders are the level's.
LEVEL ?= whitethroat
include $(PROJECT_DIR)/levels/$(LEVEL).mk
LEVEL_TOP ?= $(LEVEL)
export PLATFORM = asap7
export DESIGN_NAME = $(LEVEL_TOP)
export DESIGN_NICKNAME = $(LEVEL)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/$(LEVEL)/synth/$(LEVEL_TOP).v
export SDC_FILE ?= $(PROJECT_DIR)/build/$(LEVEL)/synth/$(LEVEL_TOP).sdc

# The clock-tree hook reads the constraints again once the tree is built,
# when the flow no longer exports SDC_FILE.
export FLOW_SDC_FILE := $(SDC_FILE)

# LIBRARIES
# RVT is the base library (flops, clock buffers, ties), LVT and SLVT serve
# critical paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

MACRO_NAMES = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have one timing view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets DONT_USE_CELLS after this file is read, so the make rule
# passes this list on the command line. DFFHQx4 and DFFLQx4 have no scan
# twin. Scan flops and clock gates stay free, so that repair can size those
# that the netlist has. The platform's fractional sizes stay barred, apart
# from the HB delay cells: with the gated trees, hold repair with buffers
# alone took 5.0 to 6.2% of the cell area, and the delay cells give about
# twice the delay per area. The DC clock gates take twice the area of ICGx5
# for the clusters of 24 flops that a gate drives here.
FLOW_FRACTIONAL_CELLS = A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
export FLOW_DONT_USE_CELLS = *x1p*_ASAP7* $(FLOW_FRACTIONAL_CELLS) DFFHQx4_* DFFLQx4_* ICGx*DC_ASAP7*

# The fakeregfiles have no layout.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# A level that keeps another layout's outline names its pin and outline view.
export FLOW_OUTLINE_DEF = $(if $(LEVEL_OUTLINE),$(PROJECT_DIR)/$(LEVEL_OUTLINE))
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
# The tap pins stand at the middle of the side edges (centre) or start at the
# core's south edge (south).
LEVEL_TAP_PINS ?= centre
export FLOW_TAP_PINS = $(LEVEL_TAP_PINS)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(LEVEL_MACRO_PLACEMENT)
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
# The halo keeps rows 1.08 um from every macro. The macro placer, which
# finds every macro fixed, would otherwise keep cells a further 10 um off
# them and empty the pin channels.
export FLOW_MACRO_HALO = 1.08
export MACRO_ROWS_HALO_X = $(FLOW_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(FLOW_MACRO_HALO)
export MACRO_PLACE_HALO = $(FLOW_MACRO_HALO) $(FLOW_MACRO_HALO)
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
# Back-to-back macro pairs of the south engine row, whose band is kept at low
# density in global placement.
LEVEL_ENGINE_BANDS ?= 4
export FLOW_ENGINE_BANDS = $(LEVEL_ENGINE_BANDS)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
# The stages of each synchronizer chain are moved together after global
# placement (1), and spare groups are placed once the chains are stitched (1).
LEVEL_SYNC_STAGES ?= 0
export FLOW_SYNC_STAGES = $(LEVEL_SYNC_STAGES)
LEVEL_SPARES ?= 0
export FLOW_SPARES = $(LEVEL_SPARES)
# Flops behind one clock gate copy, which stands at their centre. Copies of
# 24 flops needed a buffer below most gates, which took the core insertion
# to 393 ps at SS.
export FLOW_GATE_CLUSTER ?= 12
# A level may also split each cluster whose box is wider and taller than
# this many um together (0: no limit).
LEVEL_GATE_SPAN ?= 0
export FLOW_GATE_SPAN = $(LEVEL_GATE_SPAN)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# CLOCK TREE
# SLVT buffers keep the core clock's routed insertion under the 380 ps limit at SS
# (311.2 ps in run 009, 362.6 ps with the clock gates of run 011), and add under
# 1% to the SLVT share of the cells.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Repair after the tree runs in the hook, behind a second reading of the
# constraints, so that port delays follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Clock gates drive their sinks with no buffer below them, sized for their
# loads (1), and the flow table's macro clock pins are asked for this lead
# in ps in place of the 20 ps of the other macros (empty: 20).
LEVEL_GATE_LEAVES ?= 0
export FLOW_GATE_LEAVES = $(LEVEL_GATE_LEAVES)
LEVEL_TABLE_LEAD ?=
export FLOW_TABLE_LEAD = $(LEVEL_TABLE_LEAD)
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# A macro clock pin that leads its registers by more than this many ps once
# the tree is built gets a buffer ahead of its gate (empty: none).
LEVEL_LEAD_LIMIT ?=
export FLOW_LEAD_LIMIT = $(LEVEL_LEAD_LIMIT)
# Setup is repaired to 15 ps and hold to 15 ps beyond the constraints'
# uncertainty. The specification derives margins of 10 ps for both, and hold
# gets 5 ps more because the routed gated trees left the delay cells' paths
# up to 3.4 ps under the repair margin. The interval
# macros' read data gets its setup margin from this repair, not from the
# macro clock lead, which moves by up to 10 ps from one build to the next.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_post.tcl
