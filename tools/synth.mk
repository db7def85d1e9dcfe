# SYNTHESIS
FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR := $(abspath $(BUILD))/synth
SYNTH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(LEVEL_DESIGN)"))["top"])')
SYNTH_SOURCES := $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("$(LEVEL_DESIGN)"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))')
SYNTH_SDC := constraints/func.sdc
FLOW_SDC := $(firstword $(wildcard constraints/flow.sdc) $(SYNTH_SDC))

.PHONY: synth
synth: $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/$(SYNTH_TOP).sdc

# The run record makes a failed constraint end the run with a non-zero
# status, which gatesyn alone reports only as a warning. A pattern that
# matches nothing beside others that match is only a warning even then
# (SDC-002), so the log is searched for it too. The netlist is moved into
# place only after a clean run, so a failed one leaves the last good netlist,
# and make tries again.
# The rule follows the content of its inputs and the gatesyn version, not
# their dates (scripts/stamps.mk).
$(eval $(call content_stamp,synth,$(LEVEL_DESIGN) $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk,gatesyn --version))
$(SYNTH_DIR)/$(SYNTH_TOP).v: $(call stamp_file,synth)
	mkdir -p $(SYNTH_DIR)
	rm -f $@.new
	FLOW_HOME=$(FLOW_HOME) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_TOP) $@.new $(SYNTH_SDC) $(THREADS) $(SYNTH_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -F 'SDC-002' $(SYNTH_DIR)/synth.log
	mv -f $@.new $@
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

# The flow copies its one file elsewhere, so each shared file of
# constraints/ is written into it in place of its source line. A shared file
# that cannot be read stops the rule.
$(SYNTH_DIR)/$(SYNTH_TOP).sdc: $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))
	mkdir -p $(SYNTH_DIR)
	awk '/^source \[file join \[file dirname \[info script\]\] [a-z_]+\.sdc\]$$/ { \
	    file = "constraints/" substr($$NF, 1, length($$NF) - 1); \
	    while ((status = (getline line < file)) > 0) print line; \
	    if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
	    close(file); next } \
	  { print }' $(FLOW_SDC) > $@.new
	mv -f $@.new $@
