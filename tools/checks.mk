# PROJECT CHECKS: TOOL COMMANDS
# The layout checks in scripts/ are Tcl sessions of the place-and-route tool,
# one corner and one mode each, so a session needs few threads.
CHECK_TCL_SHELL = $(LAYPNR) -exit -no_splash -threads 2

# CELL MODELS FOR POPPY
# The RTL instantiates the kit's clock gate. Its model is read in place from
# the platform, as a library file whose modules are never tops.
SIM_CELL_DIR = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)

# FOUR-STATE RESET CHECK
# The simulator starts every register and memory at X by default.
RESET_XCHECK_DIR = $(BUILD)/checks/reset_xcheck
RESET_XCHECK_SEED ?= 1
RESET_XCHECK_SOURCES = $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("$(LEVEL_DESIGN)"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))') \
  $(sort $(wildcard macros/*.sv)) tests/reset_xcheck_gates.sv tests/reset_xcheck_tb.sv

# The level's top, and the watch on the event stall counter where the level
# has one.
RESET_XCHECK_DEFINES = -DTLC_TOP=$(LEVEL_TOP) -DTLC_CORE=$(LEVEL_CORE) $(if $(LEVEL_STALL_COUNTER),-DTLC_EVENT_STALLS)

# Every clock gate of the level's RTL is watched, so another count means the
# watch lost its binding or the simulation holds another level.
RESET_XCHECK_GATES = $(LEVEL_CLOCK_GATES)
reset_xcheck_gates = gates=$$(sed -n 's/^reset_xcheck: clock gate enables: \([0-9]*\) gates.*/\1/p' $(1)); \
  test -n "$$gates" && test $$gates -eq $(RESET_XCHECK_GATES)

.PHONY: check-reset-x check-reset-x-selftest check-reset-x-gate-selftest

check-reset-x: $(LEVEL_DESIGN)
	$(call check_need,$(SIM_CELL_MODELS),RESET XCHECK,no model of the kit's clock gate in $(SIM_CELL_DIR))
	mkdir -p $(RESET_XCHECK_DIR)
	{ printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(RESET_XCHECK_SOURCES); } > $(RESET_XCHECK_DIR)/files.f
	poppy sim -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb $(RESET_XCHECK_DEFINES) --seed $(RESET_XCHECK_SEED) \
	  > $(RESET_XCHECK_DIR)/reset_xcheck.log 2>&1; status=$$?; \
	grep -E '^reset_xcheck:|^RESET XCHECK' $(RESET_XCHECK_DIR)/reset_xcheck.log; \
	$(call reset_xcheck_gates,$(RESET_XCHECK_DIR)/reset_xcheck.log) \
	  || { echo "RESET XCHECK FAIL: $${gates:-no} clock gates watched, $(RESET_XCHECK_GATES) expected"; exit 1; }; \
	test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(RESET_XCHECK_DIR)/reset_xcheck.log

# With the core reset held released, evt_tvalid must show as unknown.
check-reset-x-selftest: $(LEVEL_DESIGN)
	$(call check_need,$(SIM_CELL_MODELS),RESET XCHECK,no model of the kit's clock gate in $(SIM_CELL_DIR))
	mkdir -p $(RESET_XCHECK_DIR)
	{ printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(RESET_XCHECK_SOURCES); } > $(RESET_XCHECK_DIR)/files.f
	poppy sim -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb $(RESET_XCHECK_DEFINES) --seed $(RESET_XCHECK_SEED) +skip_reset=core \
	  > $(RESET_XCHECK_DIR)/selftest.log 2>&1; status=$$?; \
	grep -E '^reset_xcheck:|^RESET XCHECK' $(RESET_XCHECK_DIR)/selftest.log; \
	if test $$status -ne 0 && grep -q 'evt_tvalid is unknown' $(RESET_XCHECK_DIR)/selftest.log \
	  && grep -q '^RESET XCHECK FAIL' $(RESET_XCHECK_DIR)/selftest.log; then \
	  echo "RESET XCHECK SELFTEST PASS: a skipped core reset leaves evt_tvalid unknown"; \
	else \
	  echo "RESET XCHECK SELFTEST FAIL: a skipped core reset was not caught (status $$status)"; exit 1; \
	fi
	$(MAKE) --no-print-directory check-reset-x-gate-selftest
	$(MAKE) --no-print-directory check-reset-x-top-selftest
	$(if $(LEVEL_STALL_COUNTER),$(MAKE) --no-print-directory check-reset-x-stall-selftest)

# The other level's top in this level's check, which must fail on the gate
# count: a reused check would otherwise pass on the wrong part.
RESET_XCHECK_OTHER = $(CHECK_OTHER_TOP)
RESET_XCHECK_ALL_SOURCES = $(RESET_XCHECK_SOURCES) $(filter-out $(RESET_XCHECK_SOURCES),$(sort $(wildcard $(CHECK_RTL)/levels/*.sv)))

.PHONY: check-reset-x-top-selftest

check-reset-x-top-selftest:
	mkdir -p $(RESET_XCHECK_DIR)/selftest_top
	{ printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(RESET_XCHECK_ALL_SOURCES); } > $(RESET_XCHECK_DIR)/selftest_top/files.f
	poppy sim -f $(RESET_XCHECK_DIR)/selftest_top/files.f --top reset_xcheck_tb -DTLC_TOP=$(RESET_XCHECK_OTHER) \
	  -DTLC_CORE=$(shell sed -n 's/^LEVEL_CORE = //p' levels/$(RESET_XCHECK_OTHER).mk) $(if $(LEVEL_STALL_COUNTER),-DTLC_EVENT_STALLS) \
	  --seed $(RESET_XCHECK_SEED) > $(RESET_XCHECK_DIR)/selftest_top/reset_xcheck.log 2>&1; \
	log=$(RESET_XCHECK_DIR)/selftest_top/reset_xcheck.log; grep -E '^reset_xcheck: clock gate enables|^RESET XCHECK' $$log; \
	if $(call reset_xcheck_gates,$$log); then \
	  echo "RESET XCHECK SELFTEST FAIL: $(RESET_XCHECK_OTHER) passed as $(LEVEL) with $$gates gates"; exit 1; \
	else \
	  echo "RESET XCHECK SELFTEST PASS: $(RESET_XCHECK_OTHER) in the check of $(LEVEL) fails, $${gates:-no} gates for $(RESET_XCHECK_GATES)"; \
	fi

# In a copy of the RTL the enable of the 128 x 64 SRAM's gate is left unknown.
RESET_XCHECK_SELFTEST = $(RESET_XCHECK_DIR)/selftest_gate

check-reset-x-gate-selftest:
	rm -rf $(RESET_XCHECK_SELFTEST)
	mkdir -p $(RESET_XCHECK_SELFTEST)/rtl
	cp -r $(CHECK_RTL)/. $(RESET_XCHECK_SELFTEST)/rtl/
	sed -i '/u_gate/,/gated_clk/s/(enable)/(1'"'"'bx)/' $(RESET_XCHECK_SELFTEST)/rtl/tlc_sram_128x64.sv
	@! cmp -s $(CHECK_RTL)/tlc_sram_128x64.sv $(RESET_XCHECK_SELFTEST)/rtl/tlc_sram_128x64.sv \
	  || { echo "RESET XCHECK SELFTEST FAIL: no damaged copy of tlc_sram_128x64.sv"; exit 1; }
	{ printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(RESET_XCHECK_SOURCES) \
	  | sed 's#^$(CHECK_RTL)/#$(RESET_XCHECK_SELFTEST)/rtl/#'; } > $(RESET_XCHECK_SELFTEST)/files.f
	poppy sim -f $(RESET_XCHECK_SELFTEST)/files.f --top reset_xcheck_tb $(RESET_XCHECK_DEFINES) --seed $(RESET_XCHECK_SEED) \
	  > $(RESET_XCHECK_SELFTEST)/reset_xcheck.log 2>&1; status=$$?; \
	grep -E '^reset_xcheck: (gate|clock)|^RESET XCHECK' $(RESET_XCHECK_SELFTEST)/reset_xcheck.log | head -6; \
	if test $$status -ne 0 && grep -q 'clock gate enable .*u_ram.u_gate.u_enable_check is unknown' $(RESET_XCHECK_SELFTEST)/reset_xcheck.log \
	  && grep -q '^RESET XCHECK FAIL' $(RESET_XCHECK_SELFTEST)/reset_xcheck.log; then \
	  echo "RESET XCHECK SELFTEST PASS: an unknown enable of a flow-table SRAM gate was caught"; \
	else \
	  echo "RESET XCHECK SELFTEST FAIL: an unknown clock gate enable was not caught (status $$status)"; exit 1; \
	fi

# At a level with the event stall counter, a copy of the RTL in which the
# core reset leaves the event stall count as it was, so the count stays
# unknown.
RESET_XCHECK_STALL = $(RESET_XCHECK_DIR)/selftest_stall

.PHONY: check-reset-x-stall-selftest

check-reset-x-stall-selftest: $(LEVEL_DESIGN)
	$(call check_need,$(LEVEL_STALL_COUNTER),RESET XCHECK,level $(LEVEL) has no event stall counter)
	rm -rf $(RESET_XCHECK_STALL)
	mkdir -p $(RESET_XCHECK_STALL)/rtl
	cp -r $(CHECK_RTL)/. $(RESET_XCHECK_STALL)/rtl/
	sed -i "s/^\( *stall_count <= \)'0;/\1stall_count;/" $(RESET_XCHECK_STALL)/rtl/tlc_registers.sv
	@test "$$(diff $(CHECK_RTL)/tlc_registers.sv $(RESET_XCHECK_STALL)/rtl/tlc_registers.sv | grep -c '^>')" -eq 1 \
	  || { echo "RESET XCHECK SELFTEST FAIL: no damaged copy of tlc_registers.sv"; exit 1; }
	{ printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(RESET_XCHECK_SOURCES) \
	  | sed 's#^$(CHECK_RTL)/#$(RESET_XCHECK_STALL)/rtl/#'; } > $(RESET_XCHECK_STALL)/files.f
	poppy sim -f $(RESET_XCHECK_STALL)/files.f --top reset_xcheck_tb $(RESET_XCHECK_DEFINES) --seed $(RESET_XCHECK_SEED) \
	  > $(RESET_XCHECK_STALL)/reset_xcheck.log 2>&1; status=$$?; \
	grep -E '^reset_xcheck: (stall|clock)|^RESET XCHECK' $(RESET_XCHECK_STALL)/reset_xcheck.log | head -6; \
	if test $$status -ne 0 && grep -q 'stall_count is unknown' $(RESET_XCHECK_STALL)/reset_xcheck.log \
	  && grep -q '^RESET XCHECK FAIL' $(RESET_XCHECK_STALL)/reset_xcheck.log; then \
	  echo "RESET XCHECK SELFTEST PASS: an event stall count without its reset was caught"; \
	else \
	  echo "RESET XCHECK SELFTEST FAIL: an event stall count without its reset was not caught (status $$status)"; exit 1; \
	fi
