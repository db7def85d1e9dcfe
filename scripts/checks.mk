# PROJECT CHECKS
# Targets that the sign-off command does not measure. The layout files are
# looked up when a rule runs, so a rule that follows the flow in one make
# call sees the flow's newest output.
CHECK_DIR = $(BUILD)/checks
CHECK_FLOW = $(BUILD)/flow
CHECK_FLOW_LOGS = $(CHECK_FLOW)/logs/asap7/$(LEVEL)/base
CHECK_FLOW_RESULTS = $(CHECK_FLOW)/results/asap7/$(LEVEL)/base
CHECK_FLOORPLAN_LOG = $(CHECK_FLOW_LOGS)/2_1_floorplan.log
CHECK_CORNERS = slow typical fast
CHECK_MODES = func shift

# The newest layout, and the routed one that timing needs.
CHECK_LAYOUT = $(firstword $(wildcard $(CHECK_FLOW)/final.def $(CHECK_FLOW)/route.def $(CHECK_FLOW)/cts.def $(CHECK_FLOW)/place.def))
CHECK_ROUTED = $(firstword $(wildcard $(CHECK_FLOW)/final.def $(CHECK_FLOW)/route.def))

# The extraction of a corner, where the flow writes one for each corner, else
# the flow's single extraction: ASAP7 has one set of extraction rules.
check_spef = spef=$(CHECK_FLOW)/final_$$corner.spef; test -f $$spef || spef=$(CHECK_FLOW_RESULTS)/6_final.spef

check_need = @test -n "$(1)" || { echo "$(2) ERROR: $(3)"; exit 2; }

# SPEED GRADE COPY
# The speed grade is built from a patched copy of its own. A copy's design
# names its files by absolute path, and so does CHECK_RTL, so that the
# self-tests can swap a file of the list for a damaged one.
CHECK_RTL = $(if $(LEVEL_SRC),$(abspath $(LEVEL_SRC))/rtl,rtl)

# The other level, whose design must fail this level's self-tests: the one
# that the level file names, else the first other level in LEVELS.
CHECK_OTHER_LEVEL = $(or $(LEVEL_OTHER),$(firstword $(filter-out $(LEVEL),$(LEVELS))))
CHECK_OTHER_TOP = $(or $(shell sed -n 's/^LEVEL_TOP *= *//p' levels/$(CHECK_OTHER_LEVEL).mk),$(CHECK_OTHER_LEVEL))

.PHONY: check-hold check-vt check-clock check-floorplan check-scan check-selftest check-clock-gate-selftest

# HOLD BUFFERS AND DELAY CELLS, EVERY CORNER AND MODE
check-hold:
	$(call check_need,$(CHECK_TCL_SHELL),HOLD BUFFERS,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),HOLD BUFFERS,no routed DEF in $(CHECK_FLOW))
	mkdir -p $(CHECK_DIR)
	@status=0; rm -f $(CHECK_DIR)/hold_buffers.txt; \
	for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(check_spef); log=$(CHECK_DIR)/hold_buffers_$${corner}_$$mode.log; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DEF=$(CHECK_ROUTED) CHECK_SPEF=$$spef \
	    $(CHECK_TCL_SHELL) scripts/hold_buffers.tcl > $$log 2>&1 || status=1; \
	  grep -E '^hold_buffers:|^HOLD BUFFERS' $$log >> $(CHECK_DIR)/hold_buffers.txt || status=1; \
	  grep -q '^HOLD BUFFERS PASS' $$log || status=1; \
	done; done; \
	cat $(CHECK_DIR)/hold_buffers.txt; exit $$status

# SLVT SHARE
check-vt:
	$(call check_need,$(CHECK_LAYOUT),VT SHARE,no placed DEF in $(CHECK_FLOW))
	python3 scripts/vt_share.py $(CHECK_LAYOUT)

# CLOCK TREES, EVERY CORNER
check-clock:
	$(call check_need,$(CHECK_TCL_SHELL),CLOCK TREE,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),CLOCK TREE,no routed DEF in $(CHECK_FLOW))
	mkdir -p $(CHECK_DIR)
	@status=0; rm -f $(CHECK_DIR)/clock_tree.txt; \
	for corner in $(CHECK_CORNERS); do \
	  $(check_spef); log=$(CHECK_DIR)/clock_tree_$$corner.log; \
	  CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_ROUTED) CHECK_SPEF=$$spef CHECK_CLOCK_GATES_ONE_LEVEL=$(LEVEL_CLOCK_GATES_ONE_LEVEL) \
	    $(CHECK_TCL_SHELL) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^clock_tree:|^CLOCK TREE' $$log >> $(CHECK_DIR)/clock_tree.txt || status=1; \
	  grep -q '^CLOCK TREE PASS' $$log || status=1; \
	done; \
	cat $(CHECK_DIR)/clock_tree.txt; exit $$status

# FLOORPLAN AND SCAN TARGETS ON THE NEWEST LAYOUT
check-floorplan:
	$(call check_need,$(CHECK_TCL_SHELL),FLOORPLAN CHECK,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_LAYOUT),FLOORPLAN CHECK,no placed DEF in $(CHECK_FLOW))
	mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_LAYOUT) CHECK_FLOORPLAN_LOG=$(CHECK_FLOORPLAN_LOG) CHECK_LEVEL=$(LEVEL) \
	  $(CHECK_TCL_SHELL) scripts/floorplan_check.tcl > $(CHECK_DIR)/floorplan_check.log 2>&1; status=$$?; \
	grep -E '^floorplan_check:|^FLOORPLAN CHECK' $(CHECK_DIR)/floorplan_check.log; \
	test $$status -eq 0 && grep -q '^FLOORPLAN CHECK PASS' $(CHECK_DIR)/floorplan_check.log

# SCAN SHIFT THROUGH EVERY CHAIN
CHECK_NETLIST = $(CHECK_FLOW)/final.v
CHECK_CHAINS = $(CHECK_FLOW)/scan_chains.txt
check_scan = FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --threads $(THREADS) --top $(LEVEL_TOP)

check-scan:
	$(check_scan) --work $(CHECK_DIR)/scan

# SELFTESTS
# Each check runs on a damaged copy of its real input and must fail on it.
# The scan check is also given the other level's top for this level's
# netlist.
check-selftest: check-reset-x-selftest
	$(check_scan) --work $(CHECK_DIR)/scan_selftest --selftest
	@FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --threads $(THREADS) --top $(CHECK_OTHER_TOP) --work $(CHECK_DIR)/scan_selftest_top \
	  > $(CHECK_DIR)/scan_selftest_top.log 2>&1; status=$$?; grep -E '^SCAN' $(CHECK_DIR)/scan_selftest_top.log; \
	if test $$status -ne 0 && grep -q '^SCAN FAIL' $(CHECK_DIR)/scan_selftest_top.log; then \
	  echo "SCAN SELFTEST PASS: the other level's top fails on the netlist of $(LEVEL)"; \
	else \
	  echo "SCAN SELFTEST FAIL: the other level's top gave status $$status"; exit 1; \
	fi
	$(call check_need,$(CHECK_TCL_SHELL),SELFTEST,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_LAYOUT),SELFTEST,no placed DEF in $(CHECK_FLOW))
	$(call check_need,$(CHECK_ROUTED),SELFTEST,no routed DEF in $(CHECK_FLOW))
	python3 scripts/vt_share.py --selftest $(CHECK_LAYOUT)
	CHECK_LEVEL=$(LEVEL) python3 scripts/layout_selftest.py floorplan --def $(CHECK_LAYOUT) \
	  --floorplan-log $(CHECK_FLOORPLAN_LOG) --work $(CHECK_DIR)/selftest/floorplan \
	  --run "$(CHECK_TCL_SHELL) scripts/floorplan_check.tcl"
	corner=fast; $(check_spef); CHECK_CORNER=fast CHECK_MODE=func python3 scripts/layout_selftest.py hold \
	  --def $(CHECK_ROUTED) --spef $$spef --work $(CHECK_DIR)/selftest/hold \
	  --run "$(CHECK_TCL_SHELL) scripts/hold_buffers.tcl"
	corner=slow; $(check_spef); CHECK_CORNER=slow python3 scripts/layout_selftest.py clock \
	  --def $(CHECK_ROUTED) --spef $$spef --work $(CHECK_DIR)/selftest/clock \
	  --run "$(CHECK_TCL_SHELL) scripts/clock_tree.tcl"
	$(MAKE) --no-print-directory check-clock-gate-selftest

# The clock pin of an SRAM's gate is taken off its net, so the gate and the
# macro pin behind it must both be reported.
CLOCK_GATE_SELFTEST = $(CHECK_DIR)/selftest/clock_gate

check-clock-gate-selftest:
	$(call check_need,$(CHECK_TCL_SHELL),SELFTEST,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),SELFTEST,no routed DEF in $(CHECK_FLOW))
	rm -rf $(CLOCK_GATE_SELFTEST)
	mkdir -p $(CLOCK_GATE_SELFTEST)
	python3 tests/clock_gate_cut.py $(CHECK_ROUTED) $(CLOCK_GATE_SELFTEST)/damaged.def > $(CLOCK_GATE_SELFTEST)/cut.txt
	@corner=slow; $(check_spef); cp $$spef $(CLOCK_GATE_SELFTEST)/damaged.spef; spef=$(CLOCK_GATE_SELFTEST)/damaged.spef; \
	cat $(CLOCK_GATE_SELFTEST)/cut.txt; \
	gate=$$(sed -n 's/^clock_gate_cut: \(.*\) CLK$$/\1/p' $(CLOCK_GATE_SELFTEST)/cut.txt); \
	pin=$$(sed -n 's/^clock_gate_cut: \(.*\/clk\)$$/\1/p' $(CLOCK_GATE_SELFTEST)/cut.txt); \
	log=$(CLOCK_GATE_SELFTEST)/clock_tree.log; \
	CHECK_CORNER=slow CHECK_DEF=$(CLOCK_GATE_SELFTEST)/damaged.def CHECK_SPEF=$$spef \
	  $(CHECK_TCL_SHELL) scripts/clock_tree.tcl > $$log 2>&1; status=$$?; \
	grep -E '^clock_tree: (MISS|[0-9]+ clock gates)|^CLOCK TREE' $$log | head -6; \
	if test $$status -eq 1 && grep -qF "MISS clock gate $$gate takes no clock" $$log \
	  && grep -qF "MISS $$pin is reached by no clock" $$log; then \
	  echo "CLOCK GATE SELFTEST PASS: the gate cut from its clock and the macro pin behind it were reported"; \
	else \
	  echo "CLOCK GATE SELFTEST FAIL: status $$status, the cut gate was not reported as expected"; exit 1; \
	fi
