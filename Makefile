# Whitethroat-TLC build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

# LEVELS
# Each level is a setting of the one flow and set of checks, in levels/.
LEVELS  = whitethroat whitethroat_i2
LEVEL  ?= whitethroat
include levels/$(LEVEL).mk
LEVEL_TOP ?= $(LEVEL)
CONFIG  = signoff/$(LEVEL).toml
BUILD_ROOT ?= build
BUILD   = $(BUILD_ROOT)/$(LEVEL)
THREADS ?= 4

include scripts/stamps.mk
include $(filter-out scripts/stamps.mk,$(wildcard tools/*.mk scripts/*.mk))

.PHONY: help lock bench mutants model test test-level ci-bench early signoff signoff-level own-checks selftest clean

help:
	@echo "LEVEL=whitethroat (default) or LEVEL=whitethroat_i2 selects the level of every target but test and signoff"
	@echo "make test      CI at every level: bench, flow through detailed routing, early sign-off, flow gate, equivalence, floorplan"
	@echo "make bench     testbench on the RTL (sign-off command, lock, design and bench)"
	@echo "make bench-compare  the default bench's printed lines against release 1.1's, run for run"
	@echo "make model     model checking of the range protocol and the engine pipeline"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     flow through global placement and repair"
	@echo "make route     flow through detailed routing"
	@echo "make final     GDS and final reports"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff   full sign-off, the project's own checks and the hold-buffer report, at every level"
	@echo "make signoff-level  the same at one level"
	@echo "make power-report  the power table by group in doc/ from the sign-off run"
	@echo "make hold-report  the per-corner hold-buffer report in doc/ from the routed layout"
	@echo "make unit-picture  the layout picture by unit in doc/"
	@echo "make selftest  the project's own checks, the flow gate and equivalence on damaged inputs"
	@echo "make check-mutant-hidden  proofs about the derivative's surviving mutants (three of six claims fail)"

# FUNCTION
SIGNOFF = signoff run $(CONFIG) -D build=$(BUILD) -j $(THREADS)

lock:
	signoff lock

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Every level in turn, then the default bench's lines against release 1.1's
# (scripts/bench_compare.mk). At each level, the bench through the sign-off
# command, then the flow through detailed
# routing, the early sign-off on the placed design, the gate on the routed
# one, equivalence of its netlist and the floorplan and scan targets. Once
# the route exists every step runs, so that one log shows all that failed.
# Mutants and coverage join the bench now that it passes and the RTL is
# frozen. A miss listed in the pending files leaves the run open, not failed.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS = early flow-gate equiv check-floorplan

ci-bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

early:
	$(SIGNOFF) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

test:
	@failed=""; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level test-level || failed="$$failed $$level"; done; \
	$(MAKE) --no-print-directory bench-compare || failed="$$failed bench-compare"; \
	if test -z "$$failed"; then echo "CI PASS: $(LEVELS)"; else echo "CI FAIL:$$failed"; exit 1; fi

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
own-checks: check-hold check-vt check-clock check-reset-x check-floorplan check-scan check-saturation check-ring-hold check-compare check-macro-clock

# The hold-buffer report in doc/ is written again from the sign-off
# command's own extraction of the routed layout.
# RECORD_LEVELS names the levels whose run renews their recorded figures
# (runs/signoff.csv).
SIGNOFF_OUT = $(BUILD)/signoff/$(LEVEL)
SIGNOFF_ARGS ?= $(if $(filter $(LEVEL),$(RECORD_LEVELS)),--record)

signoff:
	status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level signoff-level || status=1; done; \
	exit $$status

signoff-level: final
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) hold-report HOLD_REPORT_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics || status=1; \
	$(MAKE) power-report POWER_REPORT_OUT=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# Each check of the project's own, the flow gate and equivalence on a
# damaged input, which must fail.
selftest: check-selftest bench-compare-selftest flow-gate-selftest equiv-selftest hold-report-selftest views-selftest check-saturation-selftest check-ring-hold-selftest check-compare-selftest check-mutant-hidden-selftest check-macro-clock-selftest gate-copies-selftest

clean:
	rm -rf $(BUILD)/*
