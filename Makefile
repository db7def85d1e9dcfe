# Whitethroat-TLC build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

# LEVELS
# Each level is a setting of the one flow and set of checks, in levels/.
LEVELS  = whitethroat whitethroat_i2
# A speed grade is a layout of its own of an ECO level's function at
# another core clock (scripts/speed_src.mk).
SPEED_LEVELS = whitethroat_1500
LEVEL  ?= whitethroat
include levels/$(LEVEL).mk
LEVEL_TOP ?= $(LEVEL)
CONFIG  = signoff/$(LEVEL).toml
BUILD_ROOT ?= build

# ECO SOURCES
# An ECO level's design is the patched copy (scripts/eco_src.mk), whose file
# lists the rules read as the makefiles are read, so the copy is brought up
# to date first.
ECO_SRC ?= $(BUILD_ROOT)/eco1/src
ifneq ($(ECO_BASE_LEVEL),)
ECO_SRC_STATUS := $(shell $(MAKE) -s --no-print-directory LEVEL=$(ECO_BASE_LEVEL) BUILD_ROOT=$(BUILD_ROOT) ECO_SRC=$(ECO_SRC) eco-src >&2 && echo made)
ifneq ($(ECO_SRC_STATUS),made)
$(error the patched copy $(ECO_SRC) could not be made from eco/)
endif
endif

# SPEED GRADE SOURCES
# The speed grade's copy (scripts/speed_src.mk) is made the same way.
SPEED_SRC ?= $(BUILD_ROOT)/speed/src
ifeq ($(LEVEL_SRC),$(SPEED_SRC))
SPEED_SRC_STATUS := $(shell $(MAKE) -s --no-print-directory LEVEL=whitethroat BUILD_ROOT=$(BUILD_ROOT) SPEED_SRC=$(SPEED_SRC) speed-src >&2 && echo made)
ifneq ($(SPEED_SRC_STATUS),made)
$(error the speed grade's copy $(SPEED_SRC) could not be made from eco/ and speed/)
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
	@echo "LEVEL=whitethroat (default), whitethroat_i2, the ECO levels whitethroat_eco1 and whitethroat_i2_eco1,"
	@echo "  or the speed grade whitethroat_1500"
	@echo "  selects the level of every target but test and signoff"
	@echo "make test      CI at every level: bench, flow through detailed routing, early sign-off, flow gate, equivalence, floorplan"
	@echo "make bench     testbench on the RTL (sign-off command, lock, design and bench)"
	@echo "make bench-compare  the bench's printed lines at each released level against release 1.2's, run for run"
	@echo "make bench-compare-eco  the ECO bench's printed lines against the base bench's, run for run"
	@echo "make eco-src   the patched copy of the RTL and bench for the ECO levels"
	@echo "make speed-src  the speed grade's copy, with its timing patch after ECO 1's"
	@echo "make outline-view  the pin and outline view of run 014 that the speed grade keeps"
	@echo "make model     model checking of the range protocol and the engine pipeline"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     flow through global placement and repair"
	@echo "make route     flow through detailed routing"
	@echo "make final     GDS and final reports"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff   full sign-off of both ECO levels with their rebuilt bases and of the speed grade, with own checks and reports"
	@echo "make signoff-level  the same at one level, a released one or an ECO level"
	@echo "make power-report  the power table by group in doc/ from the sign-off run"
	@echo "make hold-report  the per-corner hold-buffer report in doc/ from the routed layout"
	@echo "make unit-picture  the layout picture by unit in doc/"
	@echo "make eco-picture  at an ECO level, the layout picture of the cells added, removed and spare in doc/"
	@echo "make route-congestion  global-route congestion of the routed layout, at an ECO level beside its base's"
	@echo "make selftest  the project's own checks, the flow gate and equivalence on damaged inputs"
	@echo "make check-mutant-hidden  proofs about the derivative's surviving mutants (three of six claims fail)"

# FUNCTION
# An ECO configuration also names its base's build folder, and the ECO and
# speed grade configurations their patched copy.
SIGNOFF = signoff run $(CONFIG) -D build=$(BUILD) $(if $(ECO_BASE_LEVEL),-D base=$(BUILD_ROOT)/$(ECO_BASE_LEVEL)) $(if $(LEVEL_SRC),-D src=$(LEVEL_SRC)) -j $(THREADS)

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Each released level starts a chain, and each speed grade a chain of its
# own, all side by side. A released level's chain holds the level, its ECO
# level, then the bench's lines against release 1.2's and the ECO bench's
# against the base bench's (scripts/bench_compare.mk). Within a chain every
# make call waits for the one before, so that no two calls share a level's
# build folder. The patched copies of the sources, which the chains read,
# are made before they start. Each chain writes its own log, printed once
# all have ended, and a chain that leaves no result counts as failed.
# At each level, the bench through the sign-off command, then the flow
# through detailed routing, the early sign-off on the placed design, the gate
# on the routed one, equivalence of its netlist and the floorplan and scan
# targets. Once the route exists every step runs, so that one log shows all
# that failed. Mutants and coverage join the bench at a released level. A
# miss listed in the pending files leaves the run open, not failed.
# An ECO level runs its bench alone, and its layout to the end, because its
# checks read the final DEF. An ECO level and a speed grade have mutants and
# coverage of their bench judged in their sign-off.
CI_CHECKS_BASE = lock,design,bench,coverage,mutants
CI_CHECKS_ECO = lock,design,bench
CI_CHECKS ?= $(if $(LEVEL_SRC),$(CI_CHECKS_ECO),$(CI_CHECKS_BASE))
CI_FLOW = $(if $(ECO_BASE_LEVEL),final,route)
CI_STEPS = early flow-gate equiv check-floorplan

ci-bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# An ECO level has no placement of its own: its early run reads the ECO layout.
EARLY_DEF = $(if $(ECO_BASE_LEVEL),$(BUILD)/flow/final.def,$(BUILD)/flow/place.def)

early:
	$(SIGNOFF) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

CI_LOGS = $(BUILD_ROOT)/ci

test:
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(ECO_LEVELS)) eco-src || { echo "CI FAIL: eco-src"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(LEVELS)) speed-src || { echo "CI FAIL: speed-src"; exit 1; }
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	for base in $(LEVELS) $(SPEED_LEVELS); do \
	  ecos=$$(grep -l "^ECO_BASE_LEVEL *= *$$base *$$" $(ECO_LEVELS:%=levels/%.mk) | sed 's|levels/\(.*\)\.mk|\1|'); \
	  ( failed=""; \
	    for level in $$base $$ecos; do $(MAKE) --no-print-directory LEVEL=$$level test-level || failed="$$failed $$level"; done; \
	    if ! echo " $(SPEED_LEVELS) " | grep -q " $$base "; then \
	      $(MAKE) --no-print-directory LEVEL=$$base bench-compare-level || failed="$$failed bench-compare:$$base"; \
	      $(MAKE) --no-print-directory LEVEL=$$base bench-compare-eco-level || failed="$$failed bench-compare-eco:$$base"; \
	    fi; \
	    echo "$$failed" > $(CI_LOGS)/$$base.failed ) > $(CI_LOGS)/$$base.log 2>&1 & \
	done; \
	wait; \
	failed=""; \
	for base in $(LEVELS) $(SPEED_LEVELS); do \
	  echo "==== CI chain $$base"; cat $(CI_LOGS)/$$base.log; \
	  if test -f $(CI_LOGS)/$$base.failed; then failed="$$failed$$(cat $(CI_LOGS)/$$base.failed)"; \
	  else failed="$$failed chain:$$base"; fi; \
	done; \
	if test -z "$$failed"; then echo "CI PASS: $(LEVELS) $(ECO_LEVELS) $(SPEED_LEVELS), bench lines of $(LEVELS)"; else echo "CI FAIL:$$failed"; exit 1; fi

test-level:
	@failed=""; \
	$(MAKE) ci-bench || failed="$$failed ci-bench"; \
	if $(MAKE) $(CI_FLOW); then \
	  for step in $(CI_STEPS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	else \
	  failed="$$failed route (and $(CI_STEPS) not run)"; \
	fi; \
	if test -z "$$failed"; then echo "CI LEVEL PASS: $(LEVEL)"; else echo "CI LEVEL FAIL: $(LEVEL):$$failed"; exit 1; fi

# SIGN-OFF
# Every level in turn, each with the whole command and then the targets that
# it does not measure.
own-checks: check-hold check-vt check-clock check-reset-x check-floorplan check-scan check-saturation check-ring-hold check-compare check-window-next check-reset-delay check-macro-clock $(if $(LEVEL_STALL_COUNTER),check-stall-trail) $(if $(ECO_BASE_LEVEL),$(OWN_CHECKS_ECO)) $(if $(LEVEL_OUTLINE),check-outline) $(if $(LEVEL_SYNC_SPAN_UM),sync-report) $(if $(filter $(LEVEL),$(SPEED_LEVELS)),check-interval-word)

# The hold-buffer report in doc/ is written again from the sign-off
# command's own extraction of the routed layout.
# RECORD_LEVELS names the levels whose run renews their recorded figures
# (runs/signoff.csv).
SIGNOFF_OUT = $(BUILD)/signoff/$(LEVEL)
SIGNOFF_ARGS ?= $(if $(filter $(LEVEL),$(RECORD_LEVELS)),--record)

signoff:
	status=0; \
	for level in $(ECO_LEVELS) $(SPEED_LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; done; \
	exit $$status

signoff-level: final
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) hold-report HOLD_REPORT_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	$(MAKE) power-report POWER_REPORT_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# Each check of the project's own, the flow gate and equivalence on a
# damaged input, which must fail. The bench comparisons belong to the
# released levels, where each holds its own and the ECO bench. Some need a
# run of their check first (make equiv, make views, make bench-compare) and
# stop with an error where it is missing.
selftest: check-selftest $(if $(filter $(LEVEL),$(LEVELS)),bench-compare-selftest bench-compare-eco-selftest) sync-report-selftest flow-gate-selftest equiv-selftest hold-report-selftest views-selftest check-saturation-selftest check-ring-hold-selftest check-compare-selftest check-window-next-selftest check-reset-delay-selftest check-mutant-hidden-selftest check-macro-clock-selftest gate-copies-selftest views-compare-selftest route-congestion-selftest $(if $(LEVEL_STALL_COUNTER),check-stall-trail-selftest) $(if $(ECO_BASE_LEVEL),flow-gate-spare-selftest) $(if $(LEVEL_OUTLINE),check-outline-selftest) $(if $(filter $(LEVEL),$(SPEED_LEVELS)),check-interval-word-selftest)

clean:
	rm -rf $(BUILD)/*

# ECO LEVELS
# An ECO level takes a released level's routed layout to the netlist of the
# patched RTL: the base is rebuilt in its own folder, the patched copy is
# synthesized in the ECO level's, the splice writes the edit file
# (scripts/eco.mk) and the ECO stage of the flow applies it (tools/eco.mk).
ECO_LEVELS = whitethroat_eco1 whitethroat_i2_eco1


ifneq ($(ECO_BASE_LEVEL),)
.PHONY: route final

route:
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco-edits
	$(MAKE) --no-print-directory eco-layout

final: route
	$(MAKE) --no-print-directory eco-final
endif
