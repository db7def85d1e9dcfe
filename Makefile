# Whitethroat-TLC build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

# LEVELS
# Each level is a setting of the one flow and set of checks, in levels/.
LEVELS  = whitethroat whitethroat_i2
# A speed grade is a layout of its own of the function at another core
# clock, with timing patches (scripts/speed_src.mk).
SPEED_LEVELS = whitethroat_1500
LEVEL  ?= whitethroat
include levels/$(LEVEL).mk
LEVEL_TOP ?= $(LEVEL)
CONFIG  = signoff/$(LEVEL).toml
BUILD_ROOT ?= build

# SPEED GRADE SOURCES
# The speed grade's copy (scripts/speed_src.mk) is made the same way.
SPEED_SRC ?= $(BUILD_ROOT)/speed/src
ifeq ($(LEVEL_SRC),$(SPEED_SRC))
SPEED_SRC_STATUS := $(shell $(MAKE) -s --no-print-directory LEVEL=whitethroat BUILD_ROOT=$(BUILD_ROOT) SPEED_SRC=$(SPEED_SRC) speed-src >&2 && echo made)
ifneq ($(SPEED_SRC_STATUS),made)
$(error the speed grade's copy $(SPEED_SRC) could not be made from speed/)
endif
endif
BUILD   = $(BUILD_ROOT)/$(LEVEL)

# CORE CLOCK
# The constraints take the core clock's period from the level's design.
export CORE_PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * next(c["period_ns"] for c in json.load(open("$(LEVEL_DESIGN)"))["clocks"] if c["port"] == "core_clk")))')
ifeq ($(CORE_PERIOD_PS),)
$(error no core_clk period in $(LEVEL_DESIGN))
endif
THREADS ?= 4

include scripts/stamps.mk
include $(filter-out scripts/stamps.mk,$(wildcard tools/*.mk scripts/*.mk))

.PHONY: help lock bench mutants model test test-level ci-bench early signoff signoff-level own-checks selftest clean

help:
	@echo "LEVEL=whitethroat (default), whitethroat_i2 or the speed grade whitethroat_1500"
	@echo "  selects the level of every target but test and signoff"
	@echo "make test      CI at every level: bench, flow through detailed routing, early sign-off, flow gate, equivalence, floorplan"
	@echo "make bench     testbench on the RTL (sign-off command, lock, design and bench)"
	@echo "make speed-src  the speed grade's copy, with its timing patch"
	@echo "make model     model checking of the range protocol and the engine pipeline"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     flow through global placement and repair"
	@echo "make route     flow through detailed routing"
	@echo "make final     GDS and final reports"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff   full sign-off of every level, with own checks and reports"
	@echo "make signoff-level  the same at one level"
	@echo "make power-report  the power table by group in doc/ from the sign-off run"
	@echo "make hold-report  the per-corner hold-buffer report in doc/ from the routed layout"
	@echo "make unit-picture  the layout picture by unit in doc/"
	@echo "make route-congestion  global-route congestion of the routed layout"
	@echo "make selftest  the project's own checks, the flow gate and equivalence on damaged inputs"
	@echo "make check-mutant-hidden  proofs about the derivative's surviving mutants (three of six claims fail)"

# FUNCTION
# The speed grade's configuration also names its patched copy.
SIGNOFF = signoff run $(CONFIG) -D build=$(BUILD) $(if $(LEVEL_SRC),-D src=$(LEVEL_SRC)) -j $(THREADS)

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Every level runs side by side, each make call in its own build folder. The
# speed grade's patched copy, which its chain reads, is made before they
# start. Each level writes its own log, printed once all have ended, and a
# level that leaves no result counts as failed.
# At each level, the bench through the sign-off command, then the flow
# through detailed routing, the early sign-off on the placed design, the gate
# on the routed one, equivalence of its netlist and the floorplan and scan
# targets. Once the route exists every step runs, so that one log shows all
# that failed. Mutants and coverage join the bench at a released level, and
# the speed grade has them judged in its sign-off. A miss listed in the
# pending files leaves the run open, not failed.
CI_CHECKS_BASE = lock,design,bench,coverage,mutants
CI_CHECKS_SPEED = lock,design,bench
CI_CHECKS ?= $(if $(LEVEL_SRC),$(CI_CHECKS_SPEED),$(CI_CHECKS_BASE))
CI_STEPS = early flow-gate equiv check-floorplan

ci-bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

EARLY_DEF = $(BUILD)/flow/place.def

early:
	$(SIGNOFF) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

CI_LOGS = $(BUILD_ROOT)/ci

test:
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(SPEED_LEVELS)) speed-src || { echo "CI FAIL: speed-src"; exit 1; }
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	for level in $(LEVELS) $(SPEED_LEVELS); do \
	  ( failed=""; \
	    $(MAKE) --no-print-directory LEVEL=$$level test-level || failed=" $$level"; \
	    echo "$$failed" > $(CI_LOGS)/$$level.failed ) > $(CI_LOGS)/$$level.log 2>&1 & \
	done; \
	wait; \
	failed=""; \
	for level in $(LEVELS) $(SPEED_LEVELS); do \
	  echo "==== CI level $$level"; cat $(CI_LOGS)/$$level.log; \
	  if test -f $(CI_LOGS)/$$level.failed; then failed="$$failed$$(cat $(CI_LOGS)/$$level.failed)"; \
	  else failed="$$failed chain:$$level"; fi; \
	done; \
	if test -z "$$failed"; then echo "CI PASS: $(LEVELS) $(SPEED_LEVELS)"; else echo "CI FAIL:$$failed"; exit 1; fi

test-level:
	@failed=""; \
	$(MAKE) ci-bench || failed="$$failed ci-bench"; \
	if $(MAKE) route; then \
	  for step in $(CI_STEPS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	else \
	  failed="$$failed route (and $(CI_STEPS) not run)"; \
	fi; \
	if test -z "$$failed"; then echo "CI LEVEL PASS: $(LEVEL)"; else echo "CI LEVEL FAIL: $(LEVEL):$$failed"; exit 1; fi

# SIGN-OFF
# Every level in turn, each with the whole command and then the targets that
# it does not measure.
own-checks: check-hold check-vt check-clock check-reset-x check-floorplan check-scan check-saturation check-ring-hold check-compare check-window-next check-reset-delay check-macro-clock $(if $(LEVEL_STALL_COUNTER),check-stall-trail) $(if $(LEVEL_SYNC_SPAN_UM),sync-report) $(if $(filter $(LEVEL),$(SPEED_LEVELS)),check-interval-word)

# The hold-buffer report in doc/ is written again from the sign-off
# command's own extraction of the routed layout.
# RECORD_LEVELS names the levels whose run renews their recorded figures
# (runs/signoff.csv).
SIGNOFF_OUT = $(BUILD)/signoff/$(LEVEL)
SIGNOFF_ARGS ?= $(if $(filter $(LEVEL),$(RECORD_LEVELS)),--record)

signoff:
	status=0; \
	for level in $(LEVELS) $(SPEED_LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; done; \
	exit $$status

signoff-level: final
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) hold-report HOLD_REPORT_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	$(MAKE) power-report POWER_REPORT_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# Each check of the project's own, the flow gate and equivalence on a
# damaged input, which must fail. Some need a run of their check first (make
# equiv, make views) and stop with an error where it is missing.
selftest: check-selftest sync-report-selftest flow-gate-selftest equiv-selftest hold-report-selftest views-selftest check-saturation-selftest check-ring-hold-selftest check-compare-selftest check-window-next-selftest check-reset-delay-selftest check-mutant-hidden-selftest check-macro-clock-selftest gate-copies-selftest views-compare-selftest route-congestion-selftest $(if $(LEVEL_STALL_COUNTER),check-stall-trail-selftest) $(if $(filter $(LEVEL),$(SPEED_LEVELS)),check-interval-word-selftest)

clean:
	rm -rf $(BUILD)/*
