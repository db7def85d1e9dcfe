# FLOW GATE ON THE ROUTED DESIGN
# scripts/flow_gate.tcl runs in laypnr sessions on the route stage's
# database: one for the layout, which also writes the extraction, then one
# for each set of constraints. The flow's own file is held to matching and
# constrained endpoints, and each sign-off mode to these and to slack.
GATE_DIR = $(abspath $(BUILD))/flow_gate
GATE_FLOW = $(abspath $(BUILD))/flow
GATE_RESULTS = $(GATE_FLOW)/results/asap7/$(LEVEL)/base
GATE_SHELL = $(or $(LAYPNR),laypnr) -exit -no_splash -threads $(THREADS)
GATE_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

GATE_PENDING = $(CURDIR)/signoff/pending
GATE_DATABASE = $(GATE_RESULTS)/5_route.odb
GATE_DRC_REPORT = $(GATE_FLOW)/reports/asap7/$(LEVEL)/base/5_route_drc.rpt
GATE_ROUTE_LOG = $(GATE_FLOW)/logs/asap7/$(LEVEL)/base/5_2_route.log
GATE_FLOW_SDC = $(GATE_RESULTS)/1_2_yosys.sdc

# laypnr's extraction stops on shorts and opens. Where the router left
# violations, the gate extracts again with this option, which keeps them.
GATE_EXTRACT_KEEP = -allow_connection_faults

# Each part is NAME:CONSTRAINTS:SLACK, where SLACK is 1 if slack is judged.
GATE_PARTS = layout::0 flow:$(GATE_FLOW_SDC):0 \
  func:$(CURDIR)/constraints/func.sdc:1 shift:$(CURDIR)/constraints/shift.sdc:1

# The parts in turn, each with its log in FOLDER and its lines on the
# screen; the worst status of a part is the status of the whole:
# $(call gate_run,FOLDER,SPEF,DATABASE,PENDING,DRC_REPORT,ROUTE_LOG,PARTS)
define gate_run
mkdir -p $(1); status=0; \
for part in $(7); do \
  name=$${part%%:*}; rest=$${part#*:}; \
  FLOW_GATE_DESIGN=$(LEVEL) FLOW_GATE_PART=$$name FLOW_GATE_SDC=$${rest%:*} FLOW_GATE_SLACK=$${rest##*:} FLOW_GATE_SPEF=$(2) \
  FLOW_GATE_DB=$(3) FLOW_GATE_PENDING=$(4) FLOW_GATE_DRC_REPORT=$(5) FLOW_GATE_ROUTE_LOG=$(6) \
  FLOW_GATE_PLATFORM=$(GATE_PLATFORM) FLOW_GATE_EXTRACT_KEEP=$(GATE_EXTRACT_KEEP) \
    $(GATE_SHELL) scripts/flow_gate.tcl > $(1)/$$name.log 2>&1; part_status=$$?; \
  grep -E '^flow_gate:|^  [a-z_/]+: |^FLOW GATE' $(1)/$$name.log; \
  if test $$part_status -eq 0 && ! grep -q '^FLOW GATE PASS' $(1)/$$name.log; then part_status=2; fi; \
  if test $$part_status -gt $$status; then status=$$part_status; fi; \
done
endef

.PHONY: flow-gate flow-gate-selftest

flow-gate:
	@$(call gate_run,$(GATE_DIR),$(GATE_DIR)/route.spef,$(GATE_DATABASE),$(GATE_PENDING),$(GATE_DRC_REPORT),$(GATE_ROUTE_LOG),$(GATE_PARTS)); \
	if test $$status -eq 0; then echo "FLOW GATE PASS: $(GATE_DATABASE)"; else echo "FLOW GATE FAIL: status $$status, logs in $(GATE_DIR)"; fi; \
	exit $$status

# SELFTEST
# The gate runs on damaged copies of its real inputs and must fail on each
# fault, or list it as pending where a row covers it:
# - a database in which the port net evt_tvalid has lost its wires, its
#   driver is moved off its site, one macro lies on another, one is turned
#   and one is off the tracks, and the first instance has lost its VDD pin,
#   with a router report and log of one violation, against an empty pending
#   list
# - the functional constraints with a port that does not exist, evt_tvalid
#   without its output delays and 1 ns of setup uncertainty on core_clk,
#   against an empty pending list
# - the same constraints and router report against rows for setup and
#   routing, which must then show both setup items and the violation as
#   pending.
# The timing parts read the extraction of the real database.
GATE_SELFTEST = $(GATE_DIR)/selftest

define GATE_DAMAGE
read_db $$::env(GATE_DATABASE)
set block [ord::get_db_block]
set net [$$block findNet evt_tvalid]
if {$$net eq "NULL" || [$$net getWire] eq "NULL"} {
  error "selftest: no routed net evt_tvalid"
}
odb::dbWire_destroy [$$net getWire]
foreach iterm [$$net getITerms] {
  if {[$$iterm isOutputSignal]} {
    set driver [$$iterm getInst]
    lassign [$$driver getLocation] x y
    $$driver setLocation [expr {$$x + 1}] $$y
  }
}
set macros {}
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} {
    lappend macros $$inst
  }
}
lassign [[lindex $$macros 1] getLocation] x y
[lindex $$macros 0] setPlacementStatus PLACED
[lindex $$macros 0] setLocation $$x $$y
[lindex $$macros 2] setPlacementStatus PLACED
[lindex $$macros 2] setOrient R90
lassign [[lindex $$macros 3] getLocation] x y
[lindex $$macros 3] setPlacementStatus PLACED
[lindex $$macros 3] setLocation $$x [expr {$$y + 24}]
set first [lindex [$$block getInsts] 0]
[$$first findITerm VDD] disconnect
puts "selftest: [$$first getName]/VDD"
write_db $$::env(GATE_DAMAGED)
endef
export GATE_DAMAGE

# $(call gate_expect,LOG,PATTERN,WHAT)
gate_expect = grep -qE "$(2)" $(1) || { echo "FLOW GATE SELFTEST FAIL: $(3) not seen in $(1)"; exit 1; }

flow-gate-selftest:
	rm -rf $(GATE_SELFTEST)
	mkdir -p $(GATE_SELFTEST)/constraints
	printf '%s\n' "$$GATE_DAMAGE" > $(GATE_SELFTEST)/damage.tcl
	GATE_DATABASE=$(GATE_DATABASE) GATE_DAMAGED=$(GATE_SELFTEST)/damaged.odb \
	  $(GATE_SHELL) $(GATE_SELFTEST)/damage.tcl > $(GATE_SELFTEST)/damage.log 2>&1 \
	  || { tail -n 20 $(GATE_SELFTEST)/damage.log; echo "FLOW GATE SELFTEST FAIL: no damaged database"; exit 2; }
	cp constraints/*.sdc $(GATE_SELFTEST)/constraints/
	sed -i 's/^\(set_output_delay .*\)\[get_ports {evt_tvalid evt_tdata\[\*\]}\]$$/\1[get_ports {evt_tdata[*]}]/' \
	  $(GATE_SELFTEST)/constraints/functional.sdc
	test $$(grep -c 'set_output_delay .*evt_tvalid' $(GATE_SELFTEST)/constraints/functional.sdc) -eq 0 \
	  || { echo "FLOW GATE SELFTEST FAIL: the output delays of evt_tvalid were not found"; exit 2; }
	printf '%s\n' 'set_false_path -from [get_ports no_such_port]' \
	  'set_clock_uncertainty -setup 1000 [get_clocks core_clk]' >> $(GATE_SELFTEST)/constraints/func.sdc
	: > $(GATE_SELFTEST)/empty_pending
	printf '%s\n' '# selftest' '$(LEVEL):slack:setup/func/*  selftest row' '$(LEVEL):routing  selftest row' \
	  > $(GATE_SELFTEST)/rows
	printf '%s\n' 'violation type: Short' '	srcs: net1 net2' '	bbox = ( 1, 1 ) - ( 1.1, 1.1 ) on Layer M2' \
	  > $(GATE_SELFTEST)/route_drc.rpt
	echo '[INFO DRT-0199]   Number of violations = 1.' > $(GATE_SELFTEST)/route.log
	@$(call gate_run,$(GATE_SELFTEST)/real,$(GATE_SELFTEST)/real/route.spef,$(GATE_DATABASE),$(GATE_PENDING),$(GATE_DRC_REPORT),$(GATE_ROUTE_LOG),layout::0) > /dev/null; \
	test -s $(GATE_SELFTEST)/real/route.spef || { echo "FLOW GATE SELFTEST FAIL: no extraction of the real database"; exit 2; }
	@$(call gate_run,$(GATE_SELFTEST)/layout,$(GATE_SELFTEST)/layout/route.spef,$(GATE_SELFTEST)/damaged.odb,$(GATE_SELFTEST)/empty_pending,$(GATE_SELFTEST)/route_drc.rpt,$(GATE_SELFTEST)/route.log,layout::0); \
	test $$status -eq 1 || { echo "FLOW GATE SELFTEST FAIL: the damaged database gave status $$status, 1 expected"; exit 1; }
	@log=$(GATE_SELFTEST)/layout/layout.log; pin=$$(sed -n 's/^selftest: //p' $(GATE_SELFTEST)/damage.log); \
	$(call gate_expect,$$log,^  unrouted_nets: evt_tvalid$$,the unrouted net evt_tvalid); \
	$(call gate_expect,$$log,^flow_gate: placement_faults [1-9][0-9]* fail,a placement fault); \
	$(call gate_expect,$$log,^  illegal_macros: .* overlaps ,overlapping macros); \
	$(call gate_expect,$$log,^  illegal_macros: .* is turned R90,a turned macro); \
	$(call gate_expect,$$log,^  illegal_macros: .* has [0-9]+ pins off the routing tracks,a macro off the tracks); \
	grep -qxF "  unconnected_supply_pins: $$pin" $$log || { echo "FLOW GATE SELFTEST FAIL: the unconnected pin $$pin not seen in $$log"; exit 1; }; \
	$(call gate_expect,$$log,^flow_gate: router_drc 1 fail,a router violation)
	@$(call gate_run,$(GATE_SELFTEST)/sdc,$(GATE_SELFTEST)/real/route.spef,$(GATE_DATABASE),$(GATE_SELFTEST)/empty_pending,$(GATE_SELFTEST)/route_drc.rpt,$(GATE_SELFTEST)/route.log,func:$(GATE_SELFTEST)/constraints/func.sdc:1); \
	test $$status -eq 1 || { echo "FLOW GATE SELFTEST FAIL: the damaged constraints gave status $$status, 1 expected"; exit 1; }
	@log=$(GATE_SELFTEST)/sdc/func.log; \
	$(call gate_expect,$$log,^flow_gate: sdc_unmatched/func [1-9][0-9]* fail,an unmatched constraint); \
	$(call gate_expect,$$log,^  unconstrained_endpoints: evt_tvalid$$,the unconstrained endpoint evt_tvalid); \
	$(call gate_expect,$$log,^flow_gate: setup/func/SS -[0-9.]+ps fail,negative setup slack at SS); \
	$(call gate_expect,$$log,^flow_gate: setup/func/FF -[0-9.]+ps fail,negative setup slack at FF)
	@$(call gate_run,$(GATE_SELFTEST)/waived,$(GATE_SELFTEST)/real/route.spef,$(GATE_DATABASE),$(GATE_SELFTEST)/rows,$(GATE_SELFTEST)/route_drc.rpt,$(GATE_SELFTEST)/route.log,layout::0 func:$(GATE_SELFTEST)/constraints/func.sdc:1) > /dev/null; \
	log=$(GATE_SELFTEST)/waived; \
	$(call gate_expect,$$log/func.log,^flow_gate: setup/func/SS -[0-9.]+ps pending $(LEVEL):slack:setup/func/\*,the pending row at SS); \
	$(call gate_expect,$$log/func.log,^flow_gate: setup/func/FF -[0-9.]+ps pending $(LEVEL):slack:setup/func/\*,the pending row at FF); \
	$(call gate_expect,$$log/layout.log,^flow_gate: router_drc 1 pending $(LEVEL):routing,the pending row for routing)
	@echo "FLOW GATE SELFTEST PASS: an unrouted net, a misplaced cell, overlapping, turned and off-track macros, an unconnected supply pin, a router violation, an unmatched constraint, an unconstrained endpoint and negative setup slack fail, and pending rows for setup and routing are honoured"

# A spare flop whose clock is moved off its group's tie cell onto a net of
# its own, which the gate must report as an unclocked pin, while the other
# spare flops stay counted apart.
define GATE_SPARE_DAMAGE
read_db $$::env(GATE_DATABASE)
set block [ord::get_db_block]
set flop [$$block findInst spare_r0c0_flop0]
if {$$flop eq "NULL"} {
  error "selftest: no spare flop spare_r0c0_flop0"
}
set net [odb::dbNet_create $$block selftest_spare_clock]
[$$flop findITerm CLK] connect $$net
write_db $$::env(GATE_DAMAGED)
endef
export GATE_SPARE_DAMAGE

.PHONY: flow-gate-spare-selftest

flow-gate-spare-selftest:
	rm -rf $(GATE_SELFTEST)/spare
	mkdir -p $(GATE_SELFTEST)/spare
	printf '%s\n' "$$GATE_SPARE_DAMAGE" > $(GATE_SELFTEST)/spare/damage.tcl
	GATE_DATABASE=$(GATE_DATABASE) GATE_DAMAGED=$(GATE_SELFTEST)/spare/damaged.odb \
	  $(GATE_SHELL) $(GATE_SELFTEST)/spare/damage.tcl > $(GATE_SELFTEST)/spare/damage.log 2>&1
	@$(call gate_run,$(GATE_SELFTEST)/spare,$(GATE_SELFTEST)/spare/route.spef,$(GATE_SELFTEST)/spare/damaged.odb,$(GATE_PENDING),$(GATE_DRC_REPORT),$(GATE_ROUTE_LOG),layout::0 func:$(CURDIR)/constraints/func.sdc:1) > /dev/null; \
	test $$status -eq 1 || { echo "FLOW GATE SELFTEST FAIL: the clocked spare flop gave status $$status, 1 expected"; exit 1; }
	@log=$(GATE_SELFTEST)/spare/func.log; \
	$(call gate_expect,$$log,^  unclocked_pins: spare_r0c0_flop0/CLK$$,the spare flop off its tie cell); \
	$(call gate_expect,$$log,^flow_gate: spare_flops_tied/func [1-9][0-9]* info,the other spare flops counted apart)
	@echo "FLOW GATE SELFTEST PASS: a spare flop off its tie cell is an unclocked pin, the tied ones are counted apart"
