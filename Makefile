# Whitethroat-TLC build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG  := signoff/whitethroat.toml
BUILD   := build
THREADS ?= 4

include $(wildcard tools/*.mk scripts/*.mk)

.PHONY: help lock bench mutants model test early signoff clean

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

clean:
	rm -rf $(BUILD)/*
