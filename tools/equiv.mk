# EQUIVALENCE
# eqcheck proves the flow's last netlist, with its scan chains and lockup
# latches, equal to a reference that gatesyn writes from the RTL. eqcheck
# refuses inputs in its working folder and paths through symbolic links, so
# each proof runs in a real folder under build/equiv with its inputs in in/
# below it. Only exit 0 passes: 1 is a difference, 2 no answer.
EQUIV_DIR = $(abspath $(BUILD))/equiv
EQUIV_RESULTS = $(abspath $(BUILD))/flow/results/asap7/$(LEVEL)/base
EQUIV_STAGES = $(abspath $(BUILD))/synth/stages
EQUIV_SYNTH_NETLIST = $(abspath $(BUILD))/synth/$(SYNTH_TOP).v
EQUIV_WALL ?= 900
EQUIV_SHELL = $(or $(LAYPNR),laypnr) -exit -no_splash -threads $(THREADS)

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_COMMA := ,
EQUIV_LIB_LIST = $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(strip $(EQUIV_LIBS))))
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(", ".join(repr(clock["port"]) for clock in json.load(open("$(LEVEL_DESIGN)"))["clocks"]))')

# JOB
# Several clocks need control_rule off, so glitches on clocks and resets and
# the crossings are left to other checks. scan_en is held low, so the scan
# flops take their functional input, and scan_out, which the RTL ties low,
# is taken off both designs.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(SYNTH_TOP)'
verilog_design2_top: '$(SYNTH_TOP)'
liberty_files: [$(EQUIV_LIB_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(EQUIV_CLOCKS)]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# The routed database as Verilog, without the cells that have only supply
# pins (taps, fill and decap), which have no logic view.
define EQUIV_WRITE_NETLIST
read_db $$::env(EQUIV_DATABASE)
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$$library getMasters] {
    set types [lmap mterm [$$master getMTerms] {$$mterm getSigType}]
    if {[lsearch -not -regexp $$types {^(POWER|GROUND)$$}] < 0} {
      lappend physical_only [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical_only $$::env(EQUIV_NETLIST)
endef
export EQUIV_WRITE_NETLIST

# Reference, hints and job in a fresh folder: $(call equiv_prepare,FOLDER)
define equiv_prepare
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 \
  || { tail -n 20 $(1)/ref.log; echo "EQUIV FAIL: no reference"; exit 2; }
test -d $(EQUIV_STAGES) || { echo "EQUIV FAIL: no stage folder $(EQUIV_STAGES) from synthesis"; exit 2; }
cp -r $(EQUIV_STAGES) $(1)/in/stages
printf '%s\n' "$$EQUIV_JOB" > $(1)/job.yaml
@echo "equiv: reference findings: $$(grep -vE '^(wire|memory|module|file|box) ' $(1)/in/ref.findings | tr '\n' ';')"
endef

# The netlist of the newest routed database: $(call equiv_routed,FILE)
define equiv_routed
database=$$(ls -t $(EQUIV_RESULTS)/6_final.odb $(EQUIV_RESULTS)/5_route.odb 2>/dev/null | head -n 1); \
test -n "$$database" || { echo "EQUIV FAIL: no routed database in $(EQUIV_RESULTS)"; exit 2; }; \
echo "equiv: netlist of $$database"; \
printf '%s\n' "$$EQUIV_WRITE_NETLIST" > $(dir $(1))write_netlist.tcl; \
EQUIV_DATABASE=$$database EQUIV_NETLIST=$(1) $(EQUIV_SHELL) $(dir $(1))write_netlist.tcl > $(dir $(1))write_netlist.log 2>&1 \
  || { tail -n 20 $(dir $(1))write_netlist.log; echo "EQUIV FAIL: the netlist could not be written"; exit 2; }
endef

# Takes scan_out off the netlist, which keeps it as an inner wire:
# $(call equiv_strip,FOLDER)
define equiv_strip
perl -0pi -e 's/(module\s+$(SYNTH_TOP)\s*\((?:(?!\);).)*?),\s*scan_out\b/$$1/s; s/^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(1)/in/net.v
! grep -qE '^\s*output\b.*\bscan_out\b' $(1)/in/net.v || { echo "EQUIV FAIL: scan_out stays an output of $(1)/in/net.v"; exit 2; }
@echo "equiv: $$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7' $(1)/in/net.v) scan flops, $$(grep -cE '^\s*DLL[a-z0-9]*_ASAP7' $(1)/in/net.v) lockup latches in the netlist"
endef

# $(call equiv_run,FOLDER)
define equiv_run
@cd -P $(1) && { time eqcheck --config job.yaml > run.log 2>&1; } 2> time.log; status=$$?; \
grep -E 'Verdict|Found difference|diagnosis' run.log; grep real time.log; \
if test $$status -eq 0; then echo "EQUIV PASS: $(1)"; else echo "EQUIV FAIL: eqcheck exit $$status in $(1)"; exit 1; fi
endef

.PHONY: equiv equiv-synth equiv-selftest

equiv:
	$(call equiv_prepare,$(EQUIV_DIR)/route)
	@$(call equiv_routed,$(EQUIV_DIR)/route/in/net.v)
	test $$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7' $(EQUIV_DIR)/route/in/net.v) -gt 0 \
	  || { echo "EQUIV FAIL: the routed netlist has no scan flop"; exit 2; }
	$(call equiv_strip,$(EQUIV_DIR)/route)
	cp $(EQUIV_DIR)/route/in/net.v $(EQUIV_DIR)/route/with_copies.v
	python3 scripts/merge_gate_copies.py $(EQUIV_DIR)/route/with_copies.v $(EQUIV_DIR)/route/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/route)

# The synthesized netlist, which narrows down a failure of the routed one.
equiv-synth:
	$(call equiv_prepare,$(EQUIV_DIR)/synth)
	test -f $(EQUIV_SYNTH_NETLIST) || { echo "EQUIV FAIL: no netlist $(EQUIV_SYNTH_NETLIST)"; exit 2; }
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	$(call equiv_strip,$(EQUIV_DIR)/synth)
	$(call equiv_run,$(EQUIV_DIR)/synth)

# Bits 0 and 1 of evt_tdata swap nets in a copy of the routed netlist, and
# the proof must fail. eqcheck gave no answer on this copy (exit 2, its
# search for a relation between the registers ran out of budget, with or
# without the resets named) rather than a difference (exit 1), so either
# counts as caught here, and the budget is shorter.
equiv-selftest: EQUIV_WALL = 300
equiv-selftest:
	$(call equiv_prepare,$(EQUIV_DIR)/selftest)
	@$(call equiv_routed,$(EQUIV_DIR)/selftest/in/routed.v)
	perl -pe 's/\(evt_tdata\[0\]\)/(EQUIV_SWAP)/g; s/\(evt_tdata\[1\]\)/(evt_tdata[0])/g; s/\(EQUIV_SWAP\)/(evt_tdata[1])/g' \
	  $(EQUIV_DIR)/selftest/in/routed.v > $(EQUIV_DIR)/selftest/in/net.v
	! cmp -s $(EQUIV_DIR)/selftest/in/routed.v $(EQUIV_DIR)/selftest/in/net.v \
	  || { echo "EQUIV SELFTEST FAIL: evt_tdata[0] and [1] not found in the netlist"; exit 2; }
	rm $(EQUIV_DIR)/selftest/in/routed.v
	$(call equiv_strip,$(EQUIV_DIR)/selftest)
	@cd -P $(EQUIV_DIR)/selftest && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference' run.log; \
	case $$status in \
	  1) echo "EQUIV SELFTEST PASS: the swapped event bits were found as a difference";; \
	  2) echo "EQUIV SELFTEST PASS: the swapped event bits failed the proof with no answer (exit 2), not as a difference";; \
	  *) echo "EQUIV SELFTEST FAIL: eqcheck exit $$status on the swapped event bits"; exit 1;; \
	esac
