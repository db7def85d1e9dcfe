# ECO LEVELS
# An ECO level takes the routed database of a released level to a changed
# netlist with flow/eco.tcl, run by laypnr, and ends with the flow's own
# final report and GDS merge. Its level file sets ECO_BASE_LEVEL and
# ECO_EDITS (the edit file of the netlist change). The released level's
# results are found in its own build folder unless ECO_BASE_RESULTS names
# them.
ifneq ($(ECO_BASE_LEVEL),)

ECO_BASE_BUILD ?= $(BUILD_ROOT)/$(ECO_BASE_LEVEL)
ECO_BASE_FLOW ?= $(abspath $(ECO_BASE_BUILD))/flow
ECO_BASE_RESULTS ?= $(ECO_BASE_FLOW)/results/asap7/$(ECO_BASE_LEVEL)/base
ECO_BASE_CHAINS ?= $(ECO_BASE_FLOW)/scan_chains.txt
ECO_BASE_FILES = $(addprefix $(ECO_BASE_RESULTS)/,6_final.odb 6_final.spef 1_2_yosys.sdc) $(ECO_BASE_CHAINS)

ECO_WORK = $(abspath $(BUILD))/flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/$(LEVEL)/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/$(LEVEL)/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/$(LEVEL)/base

# The flow runs under the released level's settings and design name, with
# the ECO level's name for its folders.
ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	LEVEL=$(ECO_BASE_LEVEL) \
	DESIGN_NAME=$(ECO_BASE_LEVEL) \
	DESIGN_NICKNAME=$(LEVEL) \
	WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SDC_FILE=$(ECO_BASE_RESULTS)/1_2_yosys.sdc \
	'DONT_USE_CELLS=$$(FLOW_DONT_USE_CELLS)' \
	ECO_BASE_RESULTS=$(ECO_BASE_RESULTS) \
	ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
	ECO_EDITS=$(abspath $(ECO_EDITS))

.PHONY: eco-layout eco-final eco-clean

# A missing released layout is built first, in its own build folder.
$(ECO_BASE_FILES) &:
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE_LEVEL) BUILD=$(ECO_BASE_BUILD) final

# The ECO runs again when the released layout, the edit file or the scripts
# change in content.
$(eval $(call content_stamp,eco_inputs,$(ECO_BASE_FILES) $(ECO_EDITS) flow/eco.tcl flow/eco_spares.tcl flow/gate_copies.tcl flow/config.mk))

$(ECO_RESULTS)/6_1_fill.odb: $(call stamp_file,eco_inputs)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK)/final* $(ECO_WORK)/scan_chains.txt $(ECO_WORK)/spare_cells.csv
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

# The checks read the same files as at a released level. The floorplan is
# the released one, so its log is copied for the floorplan check.
ECO_SPEF_CORNERS = slow typical fast

$(ECO_WORK)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds
	$(call flow_def,$(ECO_RESULTS)/6_final.odb,$@.new)
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
	cp -p $(ECO_RESULTS)/6_final.v $(ECO_WORK)/final.v
	for corner in $(ECO_SPEF_CORNERS); do cp $(ECO_RESULTS)/6_final.spef $(ECO_WORK)/final_$$corner.spef; done
	cp -p $(ECO_REPORTS)/eco_figures.txt $(ECO_WORK)/eco_figures.txt
	mkdir -p $(ECO_LOGS)
	cp -p $(ECO_BASE_FLOW)/logs/asap7/$(ECO_BASE_LEVEL)/base/2_1_floorplan.log $(ECO_LOGS)/2_1_floorplan.log
	mv -f $@.new $@

eco-final: $(ECO_WORK)/final.def

eco-clean:
	rm -rf $(ECO_WORK)

endif
