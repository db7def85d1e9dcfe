# PLACE AND ROUTE
# OpenROAD-flow-scripts runs the stages with laypnr in place of openroad.
# laypnr's databases are its own, so every stage is also written as DEF.
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(LEVEL)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(LEVEL)/base
FLOW_NETLIST := $(abspath $(BUILD))/synth/$(LEVEL_TOP).v
FLOW_NETLIST_SDC := $(abspath $(BUILD))/synth/$(LEVEL_TOP).sdc

# The platform overwrites DONT_USE_CELLS, so it is set here, on the command
# line, to the list in flow/config.mk. The netlist is copied in by the rules
# below; -o keeps the flow from synthesizing it again.
#
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. It
# keeps 30 ps for the tree and its routing, under the 60 ps of the
# specification, unless the level gives its own bound (LEVEL_CTS_MAX_SKEW),
# and -latency_as_skew builds the latency that flow/cts.tcl asks of the
# macro clock pins as skew, then takes it off the pins. Where the level
# gives a span in um (LEVEL_CTS_LEAF_SPAN), -sink_clustering_max_diameter
# holds each leaf cluster of the tree within it; otherwise the builder fills
# its clusters by its own limits.
FLOW_CTS_ARGS = $(strip -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} \
	-max_skew $(or $(LEVEL_CTS_MAX_SKEW),30) -latency_as_skew \
	$(if $(LEVEL_CTS_LEAF_SPAN),-sink_clustering_max_diameter $(LEVEL_CTS_LEAF_SPAN)))

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	LEVEL=$(LEVEL) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	SDC_FILE=$(FLOW_NETLIST_SDC) \
	'DONT_USE_CELLS=$$(FLOW_DONT_USE_CELLS)' \
	'CTS_ARGS=$(FLOW_CTS_ARGS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Writes DATABASE as DEF: $(call flow_def,DATABASE,DEF)
flow_def = FLOW_DATABASE=$(1) FLOW_DEF_FILE=$(2) $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/write_def.tcl > /dev/null

.PHONY: floorplan place cts route final flow-clean

# A netlist or SDC of new content drops every stage built from the old one.
# A synthesis that gives the same files again keeps them (scripts/stamps.mk).
$(eval $(call content_stamp,flow_netlist,$(FLOW_NETLIST) $(FLOW_NETLIST_SDC)))

$(FLOW_RESULTS)/1_2_yosys.v: $(call stamp_file,flow_netlist)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(FLOW_NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(call stamp_file,flow_netlist)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(FLOW_NETLIST_SDC) $@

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

# ASAP7 has a single set of extraction rules, so the parasitics of every
# corner are the one extraction of the final report.
FLOW_SPEF_CORNERS = slow typical fast

final: route
	$(FLOW_MAKE) finish
	$(call flow_def,$(FLOW_RESULTS)/6_final.odb,$(FLOW_WORK)/final.def)
	cp -p $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds
	cp -p $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/final.v
	for corner in $(FLOW_SPEF_CORNERS); do cp $(FLOW_RESULTS)/6_final.spef $(FLOW_WORK)/final_$$corner.spef; done

flow-clean:
	rm -rf $(FLOW_WORK)

# WORST PATH OF EACH CLASS
# One session a corner and mode on the routed layout, as the checks read it.
PATH_CLASSES_DIR = $(BUILD)/checks/path_classes

.PHONY: report-paths

report-paths:
	@test -n "$(CHECK_ROUTED)" || { echo "PATH CLASSES ERROR: no routed DEF in $(CHECK_FLOW)"; exit 2; }
	mkdir -p $(PATH_CLASSES_DIR)
	@status=0; rm -f $(PATH_CLASSES_DIR)/path_classes.txt; \
	for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(check_spef); log=$(PATH_CLASSES_DIR)/$${corner}_$$mode.log; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DEF=$(CHECK_ROUTED) CHECK_SPEF=$$spef \
	    $(CHECK_TCL_SHELL) flow/path_classes.tcl > $$log 2>&1 || status=1; \
	  grep '^path_classes:' $$log >> $(PATH_CLASSES_DIR)/path_classes.txt || status=1; \
	done; done; \
	cat $(PATH_CLASSES_DIR)/path_classes.txt; exit $$status
