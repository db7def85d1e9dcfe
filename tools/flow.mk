# PLACE AND ROUTE
# OpenROAD-flow-scripts runs the stages with laypnr in place of openroad.
# laypnr's databases are its own, so every stage is also written as DEF.
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/whitethroat/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/whitethroat/base
FLOW_NETLIST := $(abspath $(BUILD))/synth/whitethroat.v
FLOW_NETLIST_SDC := $(abspath $(BUILD))/synth/whitethroat.sdc

# The platform overwrites DONT_USE_CELLS, so it is set here, on the command
# line, to the list in flow/config.mk. The netlist is copied in by the rules
# below; -o keeps the flow from synthesizing it again.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	SDC_FILE=$(FLOW_NETLIST_SDC) \
	'DONT_USE_CELLS=$$(FLOW_DONT_USE_CELLS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Writes DATABASE as DEF: $(call flow_def,DATABASE,DEF)
flow_def = FLOW_DATABASE=$(1) FLOW_DEF_FILE=$(2) $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/write_def.tcl > /dev/null

.PHONY: floorplan place cts route final flow-clean

# A new netlist or SDC drops every stage built from the old one.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp -p $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_NETLIST_SDC)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp -p $< $@

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan
	$(call flow_def,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_WORK)/floorplan.def)

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place place_repair_timing
	$(call flow_def,$(FLOW_RESULTS)/3_6_place_repair_timing.odb,$(FLOW_WORK)/place.def)
	cat $(FLOW_REPORTS)/place_summary.txt

# Each later stage makes the earlier ones and their DEF first, so that the
# checks of the placed design find build/flow/place.def after a route.
cts: place
	$(FLOW_MAKE) cts
	$(call flow_def,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_WORK)/cts.def)

route: cts
	$(FLOW_MAKE) route
	$(call flow_def,$(FLOW_RESULTS)/5_route.odb,$(FLOW_WORK)/route.def)

final: route
	$(FLOW_MAKE) finish
	$(call flow_def,$(FLOW_RESULTS)/6_final.odb,$(FLOW_WORK)/final.def)
	cp -p $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds

flow-clean:
	rm -rf $(FLOW_WORK)
