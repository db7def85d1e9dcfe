# Whitethroat-TLC build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG  := signoff/whitethroat.toml
BUILD   := build
THREADS ?= 4

include scripts/stamps.mk
include $(filter-out scripts/stamps.mk,$(wildcard tools/*.mk scripts/*.mk))

.PHONY: help lock bench mutants model test ci-bench early signoff own-checks check-scan clean

help:
	@echo "make test      CI: bench, mutants, flow through detailed routing, early sign-off, equivalence"
	@echo "make bench     testbench on the RTL (sign-off command, lock, design and bench)"
	@echo "make model     model checking of the range protocol and the engine pipeline"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     flow through global placement and repair"
	@echo "make route     flow through detailed routing"
	@echo "make final     GDS and final reports"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff   full sign-off and the project's own checks"

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Function first, then the flow through detailed routing, the constraints on
# the placed design, the routed design's own gate, equivalence and the
# floorplan targets.
CI_CHECKS ?= lock,design,bench

ci-bench:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

early:
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def

test: ci-bench
	$(MAKE) route
	$(MAKE) early
	$(MAKE) flow-gate
	$(MAKE) equiv
	$(MAKE) check-floorplan

# SIGN-OFF
# The whole command, then the targets it does not measure.
own-checks: check-hold check-vt check-clock check-reset-x check-floorplan check-scan

signoff: final
	status=0; signoff run $(CONFIG) || status=1; $(MAKE) -k own-checks || status=1; exit $$status

check-scan:
	tclsh scripts/scan_shift.tcl

clean:
	rm -rf $(BUILD)/*
