# MISS COUNT SATURATION PROOF
# A miss count needs 2^32 misses to saturate, which no simulation reaches, so
# the saturating count is proved by induction on the register block alone.
# The event stall count (LEVEL_STALL_COUNTER) has a proof of its own below.
SATURATION_DIR = $(BUILD)/checks/saturation
SATURATION_PROPERTIES = tests/formal/tlc_registers_saturation.sv
SATURATION_ASSERTS = 6
SATURATION_DEFINES = $(if $(LEVEL_STALL_COUNTER),-D TLC_EVENT_STALLS)

SATURATION_SOURCES = $(CHECK_RTL)/tlc_pkg.sv $(CHECK_RTL)/tlc_clock_gate.sv tests/formal/tlc_clock_gate_cell.sv

# The gated counters give the block more than one clock, so clk2fflogic moves
# every flop and the gate latch onto the solver step, and clk is left free to
# cover every waveform. The base case holds reset through one low and one high
# phase. clk2fflogic turns the gate latch into a flop on clk, and check -assert
# fails on any loop left through the enable. An induction step that fails at
# every length up to the last is an undecided proof, and counts as failed.
saturation_prove = yosys -q -l $(2) -p 'read_slang $(SATURATION_DEFINES) $(SATURATION_PROPERTIES) $(SATURATION_SOURCES) $(1) \
  --top tlc_registers_saturation; proc; flatten; opt; clk2fflogic; opt_clean; check -assert; \
  select -assert-count $(SATURATION_ASSERTS) t:$$assert; select -assert-none t:$$assume; \
  sat -tempinduct -prove-asserts -seq 1 -set-at 1 rst 1 -set-at 1 clk 0 -set-at 2 clk 1 -maxsteps 4 -verify' > /dev/null 2>&1

# EVENT STALL COUNT SATURATION PROOF
# The same for the event stall count, as a k-induction in SBY on z3, with
# the clock free and the reset held until its first edge.
STALL_SATURATION_PROOF = tests/formal/tlc_event_stalls_saturation.sby

stall_saturation_prove = sed -e 's|RTL_DIR|$(abspath $(CHECK_RTL))|' -e 's|REGISTERS_SOURCE|$(abspath $(1))|' \
  $(STALL_SATURATION_PROOF) | sby -f -d $(2) > $(2).log 2>&1

stall_saturation_verdict = log=$(SATURATION_DIR)/stalls.log; \
  if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'successful proof by k-induction' $$log; then \
    echo "SATURATION PASS: the event stall count read over the ring saturates at 0xFFFFFFFF, proved by induction"; \
  else \
    grep -E 'failed assertion|DONE|ERROR' $$log | sort -u; \
    echo "SATURATION FAIL: the event stall proof did not succeed, see $$log"; exit 1; \
  fi

.PHONY: check-saturation check-saturation-selftest

check-saturation: $(LEVEL_DESIGN)
	mkdir -p $(SATURATION_DIR)
	@$(call saturation_prove,$(CHECK_RTL)/tlc_registers.sv,$(SATURATION_DIR)/saturation.log); status=$$?; \
	if test $$status -eq 0 && grep -q '^Induction step proven: SUCCESS' $(SATURATION_DIR)/saturation.log; then \
	  echo "SATURATION PASS: miss counts read over the ring saturate at 0xFFFFFFFF, proved by induction"; \
	else \
	  grep -E '^ERROR|proof failed|Induction step failed' $(SATURATION_DIR)/saturation.log | sort -u; \
	  echo "SATURATION FAIL: the saturation proof did not succeed (status $$status)"; exit 1; \
	fi
	$(if $(LEVEL_STALL_COUNTER),@rm -rf $(SATURATION_DIR)/stalls; \
	  $(call stall_saturation_prove,$(CHECK_RTL)/tlc_registers.sv,$(SATURATION_DIR)/stalls); \
	  $(stall_saturation_verdict))

# The tap B saturation compare sees bit 28 of the count stuck at 0, so the
# count wraps to 0 after 0xFFFFFFFF.
check-saturation-selftest: $(LEVEL_DESIGN)
	mkdir -p $(SATURATION_DIR)/selftest
	sed '/miss_b_full <=/s/miss_b_count == /{miss_b_count[31:29], 1'"'"'b0, miss_b_count[27:0]} == /' \
	  $(CHECK_RTL)/tlc_registers.sv > $(SATURATION_DIR)/selftest/tlc_registers.sv
	@grep -q 'miss_b_count\[27:0\]} ==' $(SATURATION_DIR)/selftest/tlc_registers.sv \
	  || { echo "SATURATION SELFTEST FAIL: the damaged copy was not made"; exit 1; }
	@$(call saturation_prove,$(SATURATION_DIR)/selftest/tlc_registers.sv,$(SATURATION_DIR)/selftest/saturation.log); \
	status=$$?; log=$(SATURATION_DIR)/selftest/saturation.log; \
	if test $$status -ne 0 && grep -q 'Induction step failed' $$log && grep -q 'proof failed' $$log \
	  && ! grep -q 'SUCCESS' $$log; then \
	  echo "SATURATION SELFTEST PASS: the stuck bit in the tap B compare is not proved (status $$status)"; \
	else \
	  echo "SATURATION SELFTEST FAIL: the stuck bit in the tap B compare was not caught (status $$status)"; exit 1; \
	fi
	$(if $(LEVEL_STALL_COUNTER),$(MAKE) --no-print-directory check-stall-saturation-selftest)

# The event stall count's flag is set one count early, so the count stops
# at 0xFFFFFFFE. No bounded run reaches it, so the induction step must fail.
.PHONY: check-stall-saturation-selftest

check-stall-saturation-selftest: $(LEVEL_DESIGN)
	$(call check_need,$(LEVEL_STALL_COUNTER),SATURATION,level $(LEVEL) has no event stall counter)
	rm -rf $(SATURATION_DIR)/selftest/stalls* && mkdir -p $(SATURATION_DIR)/selftest
	sed "/stall_full <=/s/32'hFFFF_FFFE/32'hFFFF_FFFD/" $(CHECK_RTL)/tlc_registers.sv > $(SATURATION_DIR)/selftest/stalls_registers.sv
	@test "$$(diff $(CHECK_RTL)/tlc_registers.sv $(SATURATION_DIR)/selftest/stalls_registers.sv | grep -c '^>')" -eq 1 \
	  || { echo "SATURATION SELFTEST FAIL: the damaged copy for the event stall count was not made"; exit 1; }
	@$(call stall_saturation_prove,$(SATURATION_DIR)/selftest/stalls_registers.sv,$(SATURATION_DIR)/selftest/stalls); \
	log=$(SATURATION_DIR)/selftest/stalls.log; \
	if grep -q 'returned FAIL for induction' $$log && grep -q 'failed assertion' $$log \
	  && ! grep -q 'successful proof' $$log && ! grep -q 'DONE (PASS' $$log; then \
	  echo "SATURATION SELFTEST PASS: the event stall flag set one count early is not proved, $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
	else \
	  echo "SATURATION SELFTEST FAIL: the event stall flag set one count early was not caught, see $$log"; exit 1; \
	fi

# EVENT STALL TRAIL
# A read of EVENT_STALLS in core cycle c returns the port stalls up to cycle
# c - 2 since the previous clear, and the bench cannot see cycle c at the
# ports. The event queue and the registers unit are proved together against
# a reference count by k-induction in SBY on z3, with the clock and every
# input free after the first reset. The queue's own interface checks are
# left out of the model, so its inputs need no rules. A level without the
# counter has nothing to prove and stops with an error.
STALL_TRAIL_DIR = $(BUILD)/checks/stall_trail
STALL_TRAIL_PROOF = tests/formal/tlc_event_stall_trail.sby
STALL_TRAIL_TIMEOUT = 600

# stall_trail_prove(event queue source, task, work folder)
stall_trail_prove = sed -e 's|RTL_DIR|$(abspath $(CHECK_RTL))|' -e "s|QUEUE_SOURCE|$(abspath $(1))|" $(STALL_TRAIL_PROOF) \
  | timeout $(STALL_TRAIL_TIMEOUT) sby -f -d $(3) -T $(2) > $(3).log 2>&1

.PHONY: check-stall-trail check-stall-trail-selftest

check-stall-trail: $(LEVEL_DESIGN)
	$(call check_need,$(LEVEL_STALL_COUNTER),STALL TRAIL,level $(LEVEL) has no event stall counter)
	rm -rf $(STALL_TRAIL_DIR)/proof* && mkdir -p $(STALL_TRAIL_DIR)
	@$(call stall_trail_prove,$(CHECK_RTL)/tlc_event_queue.sv,prove,$(STALL_TRAIL_DIR)/proof); log=$(STALL_TRAIL_DIR)/proof.log; \
	if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'successful proof by k-induction' $$log; then \
	  echo "STALL TRAIL PASS: a read of EVENT_STALLS in cycle c returns the port stalls from the previous clear's cycle less one to cycle c - 2, proved by induction"; \
	else \
	  grep -E 'failed assertion|DONE|ERROR' $$log | sort -u; \
	  echo "STALL TRAIL FAIL: the trail proof did not succeed, see $$log"; exit 1; \
	fi

# Two damaged copies of the event queue move the trail: the counter fed by
# the unregistered stall (one cycle) and a second stall register (three
# cycles). Each must fail the proof with a counterexample. The read value
# alone, without the lemmas, must also fail in a bounded run, so that the
# fault is seen in the value read and not only in a lemma.
STALL_TRAIL_ONE_CYCLE = /^  \/\/ STALL$$/,/^  end$$/{s/always_ff @(posedge clk)/always_comb/;s/stall <= /stall = /}
STALL_TRAIL_THREE_CYCLES = /^  \/\/ STALL$$/a\  logic stall_early;
STALL_TRAIL_THREE_CYCLES_SHIFT = /^  \/\/ STALL$$/,/^  end$$/{s/stall <= \(1.b0\);/stall <= \1;\n      stall_early <= \1;/;s/stall <= evt_tvalid & ~evt_tready;/stall <= stall_early;\n      stall_early <= evt_tvalid \& ~evt_tready;/}

# stall_trail_selftest_verdict(work folder, damage)
stall_trail_selftest_verdict = proof_log=$(1)_prove.log; read_log=$(1)_read_value.log; \
  if grep -q 'DONE (FAIL, rc=2)' $$proof_log && grep -q 'counterexample trace \[basecase\]' $$proof_log \
    && ! grep -q 'successful proof' $$proof_log \
    && grep -q 'DONE (FAIL, rc=2)' $$read_log && grep -q 'failed assertion tlc_event_stall_trail.read_value ' $$read_log; then \
    echo "STALL TRAIL SELFTEST PASS: $(2) fails the proof, $$(grep -m 1 -o 'failed assertion .*' $$proof_log), and the read value alone fails at $$(grep -m 1 -o 'step [0-9]*$$' $$read_log)"; \
  else \
    echo "STALL TRAIL SELFTEST FAIL: $(2) was not caught, see $$proof_log and $$read_log"; false; \
  fi

check-stall-trail-selftest: $(LEVEL_DESIGN)
	$(call check_need,$(LEVEL_STALL_COUNTER),STALL TRAIL,level $(LEVEL) has no event stall counter)
	rm -rf $(STALL_TRAIL_DIR)/selftest && mkdir -p $(STALL_TRAIL_DIR)/selftest
	sed '$(STALL_TRAIL_ONE_CYCLE)' $(CHECK_RTL)/tlc_event_queue.sv > $(STALL_TRAIL_DIR)/selftest/one_cycle.sv
	sed -e '$(STALL_TRAIL_THREE_CYCLES)' -e '$(STALL_TRAIL_THREE_CYCLES_SHIFT)' $(CHECK_RTL)/tlc_event_queue.sv > $(STALL_TRAIL_DIR)/selftest/three_cycles.sv
	@test "$$(diff $(CHECK_RTL)/tlc_event_queue.sv $(STALL_TRAIL_DIR)/selftest/one_cycle.sv | grep -c '^>')" -eq 3 \
	  && grep -q '^      stall = evt_tvalid & ~evt_tready;$$' $(STALL_TRAIL_DIR)/selftest/one_cycle.sv \
	  && test "$$(diff $(CHECK_RTL)/tlc_event_queue.sv $(STALL_TRAIL_DIR)/selftest/three_cycles.sv | grep -c '^>')" -eq 4 \
	  && grep -q '^      stall <= stall_early;$$' $(STALL_TRAIL_DIR)/selftest/three_cycles.sv \
	  || { echo "STALL TRAIL SELFTEST FAIL: the damaged copies were not made"; exit 1; }
	@status=0; \
	for damage in one_cycle three_cycles; do \
	  for task in prove read_value; do \
	    $(call stall_trail_prove,$(STALL_TRAIL_DIR)/selftest/$$damage.sv,$$task,$(STALL_TRAIL_DIR)/selftest/$${damage}_$$task); \
	  done; \
	  $(call stall_trail_selftest_verdict,$(STALL_TRAIL_DIR)/selftest/$${damage},the trail at $${damage/_/ }) || status=1; \
	done; exit $$status

# MUTANT PROOFS
# Each surviving mutant of the derivative is compared with its module in a
# miter: the original and a damaged copy made here from the RTL, with shared
# inputs and the same start state, proved by k-induction on the solver step
# with the clocks free, except where a task orders them. An induction that
# does not close is an undecided proof and counts as failed, like a
# counterexample.
MUTANT_PROOF_DIR = $(BUILD)/checks/mutant_proof
MUTANT_COMMA := ,
RING_NODE_MITER = tests/formal/tlc_ring_node_miter.sby
TAP_FIFO_MITER = tests/formal/tlc_tap_fifo_miter.sby

# Mutant 1 sticks 'receiving & in_frame' at 1 in the gate enable of payload
# byte 3 only. Mutant 101 sticks the reset of tap B's write-pointer
# synchronizer at 0, either in the assignment of the stages after the first,
# as the mutant report names it, or in every stage.
RING_NODE_BYTE_3_ENABLE = s/\.enable    (receiving & in_frame & (byte_count == 4'"'"'(index)))/.enable    ((index == 3 ? 1'"'"'b1 : receiving \& in_frame) \& (byte_count == 4'"'"'(index)))/
RING_NODE_BYTE_3_BIT_0 = s/request_payload\[87 - 8\*index -: 8\] <= in_data;/request_payload[87 - 8*index -: 8] <= index == 3 ? {in_data[7:1], 1'"'"'b0} : in_data;/
TAP_FIFO_WRITE_SYNC = /^  tlc_sync \#($$/{N;/STAGES (3)/s/tlc_sync \#(/tlc_sync_mutant \#(/}
WRITE_SYNC_LATER_STAGES = s/^        stage\[index\] <= RESET_VALUE;$$/        stage[index] <= index == 0 ? RESET_VALUE : stage[index == 0 ? 0 : index - 1];/
WRITE_SYNC_EVERY_STAGE = s/^    if (rst) begin$$/    if (1'"'"'b0) begin/
WRITE_SYNC_FIRST_STAGE_HELD = s/^      stage\[0\] <= d;$$/      stage[0] <= RESET_VALUE;/

# mutant_copy(source, module name, sed script, copy): fails unless the sed
# script changed exactly one line besides the module name
mutant_copy = sed -e 's/^module $(2)\b/module $(2)_mutant/' -e '$(3)' $(1) > $(4) \
  && test "$$(diff $(1) $(4) | grep -c '^>')" -eq 2

# mutant_prove(miter, task, placeholder substitutions, work folder)
mutant_prove = sed $(3) $(1) | sby -f -d $(4) -T $(2) > $(4).log 2>&1

# mutant_verdict(work folder, what is proved): one line, and status 1 unless proved
mutant_verdict = log=$(1).log; \
  if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'successful proof by k-induction' $$log; then \
    echo "MUTANT PROOF PASS: $(2)"; \
  elif grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'counterexample trace \[basecase\]' $$log; then \
    echo "MUTANT PROOF FAIL: $(2): counterexample, $$(grep -m 1 -o 'failed assertion .*' $$log), trace $$(grep -m 1 -o '[^ ]*/engine_0/trace.vcd' $$log)"; false; \
  elif grep -q 'DONE (UNKNOWN' $$log; then \
    echo "MUTANT PROOF FAIL: $(2): undecided, the induction step fails $$(grep -m 1 -o 'failed assertion .*' $$log | sed 's/^failed assertion [^ ]* //')"; false; \
  else \
    echo "MUTANT PROOF FAIL: $(2): the proof did not run, see $$log"; false; \
  fi

.PHONY: check-mutant-hidden check-mutant-hidden-selftest

check-mutant-hidden:
	rm -rf $(MUTANT_PROOF_DIR) && mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_copy,rtl/tlc_ring_node.sv,tlc_ring_node,$(RING_NODE_BYTE_3_ENABLE),$(MUTANT_PROOF_DIR)/tlc_ring_node_mutant.sv) \
	  || { echo "MUTANT PROOF FAIL: the copy of mutant 1 was not made"; exit 1; }
	@$(call mutant_copy,rtl/tlc_tap_fifo.sv,tlc_tap_fifo,$(TAP_FIFO_WRITE_SYNC),$(MUTANT_PROOF_DIR)/tlc_tap_fifo_mutant.sv) \
	  && $(call mutant_copy,rtl/tlc_sync.sv,tlc_sync,$(WRITE_SYNC_LATER_STAGES),$(MUTANT_PROOF_DIR)/later_stages.sv) \
	  && $(call mutant_copy,rtl/tlc_sync.sv,tlc_sync,$(WRITE_SYNC_EVERY_STAGE),$(MUTANT_PROOF_DIR)/every_stage.sv) \
	  || { echo "MUTANT PROOF FAIL: the copies of mutant 101 were not made"; exit 1; }
	@status=0; \
	$(call mutant_prove,$(RING_NODE_MITER),ports,'s|MUTANT_COPY|$(MUTANT_PROOF_DIR)/tlc_ring_node_mutant.sv|',$(MUTANT_PROOF_DIR)/ring_node_ports); \
	$(call mutant_verdict,$(MUTANT_PROOF_DIR)/ring_node_ports,mutant 1 leaves every ring node port equal) || status=1; \
	$(call mutant_prove,$(RING_NODE_MITER),outstanding,'s|MUTANT_COPY|$(MUTANT_PROOF_DIR)/tlc_ring_node_mutant.sv|',$(MUTANT_PROOF_DIR)/ring_node_outstanding); \
	$(call mutant_verdict,$(MUTANT_PROOF_DIR)/ring_node_outstanding,mutant 1 holds payload byte 3 while a request is outstanding) || status=1; \
	$(call mutant_prove,$(RING_NODE_MITER),window,'s|MUTANT_COPY|$(MUTANT_PROOF_DIR)/tlc_ring_node_mutant.sv|',$(MUTANT_PROOF_DIR)/ring_node_window); \
	$(call mutant_verdict,$(MUTANT_PROOF_DIR)/ring_node_window,mutant 1 leaves every ring node port equal but payload byte 3$(MUTANT_COMMA) which is equal while a table request is outstanding) || status=1; \
	$(call mutant_prove,$(TAP_FIFO_MITER),literal,-e 's|FIFO_COPY|$(MUTANT_PROOF_DIR)/tlc_tap_fifo_mutant.sv|' -e 's|SYNC_COPY|$(MUTANT_PROOF_DIR)/later_stages.sv|',$(MUTANT_PROOF_DIR)/tap_fifo_later_stages); \
	$(call mutant_verdict,$(MUTANT_PROOF_DIR)/tap_fifo_later_stages,mutant 101 in the stages after the first leaves every tap FIFO port equal) || status=1; \
	$(call mutant_prove,$(TAP_FIFO_MITER),every_free,-e 's|FIFO_COPY|$(MUTANT_PROOF_DIR)/tlc_tap_fifo_mutant.sv|' -e 's|SYNC_COPY|$(MUTANT_PROOF_DIR)/every_stage.sv|',$(MUTANT_PROOF_DIR)/tap_fifo_every_free); \
	$(call mutant_verdict,$(MUTANT_PROOF_DIR)/tap_fifo_every_free,mutant 101 in every stage leaves every tap FIFO port equal for any two clocks) || status=1; \
	$(call mutant_prove,$(TAP_FIFO_MITER),every_ordered,-e 's|FIFO_COPY|$(MUTANT_PROOF_DIR)/tlc_tap_fifo_mutant.sv|' -e 's|SYNC_COPY|$(MUTANT_PROOF_DIR)/every_stage.sv|',$(MUTANT_PROOF_DIR)/tap_fifo_every_ordered); \
	$(call mutant_verdict,$(MUTANT_PROOF_DIR)/tap_fifo_every_ordered,mutant 101 in every stage leaves every tap FIFO port equal with a core edge in every tap cycle) || status=1; \
	exit $$status

# The same proofs on two mutants that change a port: bit 0 of payload byte 3
# stuck at 0, which a table request reads, and the first stage of the write-
# pointer synchronizer held at its reset value, which hides every write, with
# the clocks free and ordered. Each must end in a counterexample, not in an
# undecided induction.
mutant_selftest_verdict = log=$(1).log; \
  if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'counterexample trace \[basecase\]' $$log \
    && ! grep -q 'successful proof' $$log; then \
    echo "MUTANT PROOF SELFTEST PASS: $(2) is caught, $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
  else \
    echo "MUTANT PROOF SELFTEST FAIL: $(2) was not caught, see $$log"; false; \
  fi

check-mutant-hidden-selftest:
	rm -rf $(MUTANT_PROOF_DIR)/selftest && mkdir -p $(MUTANT_PROOF_DIR)/selftest
	@$(call mutant_copy,rtl/tlc_ring_node.sv,tlc_ring_node,$(RING_NODE_BYTE_3_BIT_0),$(MUTANT_PROOF_DIR)/selftest/tlc_ring_node_mutant.sv) \
	  && $(call mutant_copy,rtl/tlc_tap_fifo.sv,tlc_tap_fifo,$(TAP_FIFO_WRITE_SYNC),$(MUTANT_PROOF_DIR)/selftest/tlc_tap_fifo_mutant.sv) \
	  && $(call mutant_copy,rtl/tlc_sync.sv,tlc_sync,$(WRITE_SYNC_FIRST_STAGE_HELD),$(MUTANT_PROOF_DIR)/selftest/first_stage_held.sv) \
	  || { echo "MUTANT PROOF SELFTEST FAIL: the damaged copies were not made"; exit 1; }
	@status=0; \
	$(call mutant_prove,$(RING_NODE_MITER),selftest,'s|MUTANT_COPY|$(MUTANT_PROOF_DIR)/selftest/tlc_ring_node_mutant.sv|',$(MUTANT_PROOF_DIR)/selftest/ring_node); \
	$(call mutant_selftest_verdict,$(MUTANT_PROOF_DIR)/selftest/ring_node,bit 0 of payload byte 3 stuck at 0) || status=1; \
	$(call mutant_prove,$(TAP_FIFO_MITER),selftest,-e 's|FIFO_COPY|$(MUTANT_PROOF_DIR)/selftest/tlc_tap_fifo_mutant.sv|' -e 's|SYNC_COPY|$(MUTANT_PROOF_DIR)/selftest/first_stage_held.sv|',$(MUTANT_PROOF_DIR)/selftest/tap_fifo); \
	$(call mutant_selftest_verdict,$(MUTANT_PROOF_DIR)/selftest/tap_fifo,the write-pointer synchronizer's first stage held in reset) || status=1; \
	$(call mutant_prove,$(TAP_FIFO_MITER),every_ordered,-e 's|FIFO_COPY|$(MUTANT_PROOF_DIR)/selftest/tlc_tap_fifo_mutant.sv|' -e 's|SYNC_COPY|$(MUTANT_PROOF_DIR)/selftest/first_stage_held.sv|',$(MUTANT_PROOF_DIR)/selftest/tap_fifo_ordered); \
	$(call mutant_selftest_verdict,$(MUTANT_PROOF_DIR)/selftest/tap_fifo_ordered,the first stage held in reset under the ordered clocks) || status=1; \
	exit $$status

# RING REQUEST HOLD
# The core may sample the ring node's request registers at any ring edge
# while the node is busy, so every bit must hold from the toggle flip until
# the response has been sent. Proved by k-induction on the node alone. The
# self-test is the mutant that opens payload byte 3's gate on the byte count
# alone, which the bench cannot see because no short request reads byte 3.
RING_HOLD_DIR = $(BUILD)/checks/ring_hold
RING_HOLD_PROOF = tests/formal/tlc_ring_node_hold.sby

ring_hold_prove = sed 's|NODE_SOURCE|$(abspath $(1))|' $(RING_HOLD_PROOF) | sby -f -d $(2) > $(2).log 2>&1

.PHONY: check-ring-hold check-ring-hold-selftest

check-ring-hold:
	rm -rf $(RING_HOLD_DIR)/proof && mkdir -p $(RING_HOLD_DIR)
	@$(call ring_hold_prove,$(CHECK_RTL)/tlc_ring_node.sv,$(RING_HOLD_DIR)/proof); log=$(RING_HOLD_DIR)/proof.log; \
	if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'successful proof by k-induction' $$log; then \
	  echo "RING HOLD PASS: the request registers hold while the ring node is busy, proved by induction"; \
	else \
	  grep -E 'failed assertion|DONE|ERROR' $$log | sort -u; \
	  echo "RING HOLD FAIL: the hold proof did not succeed, see $$log"; exit 1; \
	fi

check-ring-hold-selftest:
	rm -rf $(RING_HOLD_DIR)/selftest && mkdir -p $(RING_HOLD_DIR)
	sed "s/\.enable    (receiving & in_frame & (byte_count == 4'(index)))/.enable    ((index == 3 ? 1'b1 : receiving \& in_frame) \& (byte_count == 4'(index)))/" \
	  $(CHECK_RTL)/tlc_ring_node.sv > $(RING_HOLD_DIR)/tlc_ring_node.sv
	@test "$$(diff $(CHECK_RTL)/tlc_ring_node.sv $(RING_HOLD_DIR)/tlc_ring_node.sv | grep -c '^>')" -eq 1 \
	  || { echo "RING HOLD SELFTEST FAIL: the damaged copy was not made"; exit 1; }
	@$(call ring_hold_prove,$(RING_HOLD_DIR)/tlc_ring_node.sv,$(RING_HOLD_DIR)/selftest); log=$(RING_HOLD_DIR)/selftest.log; \
	if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'counterexample trace \[basecase\]' $$log \
	  && ! grep -q 'successful proof' $$log; then \
	  echo "RING HOLD SELFTEST PASS: payload byte 3 loaded on the byte count alone is caught, $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
	else \
	  echo "RING HOLD SELFTEST FAIL: payload byte 3 loaded on the byte count alone was not caught, see $$log"; exit 1; \
	fi

# RANGE COMPARES
# Every serial comparison of the range classifier, at two and four intervals
# and for both taps, against plain modular subtraction. The classifier has
# no state, so one step with every input free is a whole proof. Its
# self-tests are the surviving mutants of the carry tree: the derivative's
# bit 27 of a propagate term stuck at 1, and whitethroat's bit 14 of the
# inverted subtrahend flipped.
COMPARE_DIR = $(BUILD)/checks/compare
COMPARE_PROOF = tests/formal/tlc_range_classify_compare.sby
COMPARE_TIMEOUT = 900

compare_prove = sed "s|CLASSIFY_SOURCE|$$(realpath $(1))|" $(COMPARE_PROOF) > $(2).sby \
  && timeout $(COMPARE_TIMEOUT) sby -f -j $(THREADS) --prefix $(2) $(2).sby $(3) > $(2).log 2>&1

.PHONY: check-compare check-compare-selftest

check-compare:
	rm -rf $(COMPARE_DIR)/proof* && mkdir -p $(COMPARE_DIR)
	@$(call compare_prove,$(CHECK_RTL)/tlc_range_classify.sv,$(COMPARE_DIR)/proof,two_a two_b four_a four_b); status=$$?; \
	log=$(COMPARE_DIR)/proof.log; passed=$$(grep -c 'DONE (PASS, rc=0)' $$log); \
	if test $$status -eq 0 && test $$passed -eq 4; then \
	  echo "COMPARE PASS: every range compare equals modular subtraction, at 2 and 4 intervals on both taps"; \
	else \
	  grep -E 'failed assertion|DONE|ERROR' $$log | sort -u; \
	  echo "COMPARE FAIL: $$passed of 4 proofs passed (status $$status), see $$log"; exit 1; \
	fi

check-compare-selftest:
	rm -rf $(COMPARE_DIR)/selftest && mkdir -p $(COMPARE_DIR)/selftest
	sed 's/propagate_next\[i\] = propagate_bits\[i\] & propagate_bits\[i - span\];/propagate_next[i] = propagate_bits[i] \& ((span == 1 \&\& i == 28) ? 1'"'"'b1 : propagate_bits[i - span]);/' \
	  $(CHECK_RTL)/tlc_range_classify.sv > $(COMPARE_DIR)/selftest/propagate.sv
	sed 's/propagate_bits = minuend\[30:0\] | ~subtrahend\[30:0\];/propagate_bits = minuend[30:0] | (~subtrahend[30:0] ^ 31'"'"'(1 << 14));/; s/generate_bits = minuend\[30:0\] & ~subtrahend\[30:0\];/generate_bits = minuend[30:0] \& (~subtrahend[30:0] ^ 31'"'"'(1 << 14));/' \
	  $(CHECK_RTL)/tlc_range_classify.sv > $(COMPARE_DIR)/selftest/subtrahend.sv
	@test "$$(diff $(CHECK_RTL)/tlc_range_classify.sv $(COMPARE_DIR)/selftest/propagate.sv | grep -c '^>')" -eq 1 \
	  && test "$$(diff $(CHECK_RTL)/tlc_range_classify.sv $(COMPARE_DIR)/selftest/subtrahend.sv | grep -c '^>')" -eq 2 \
	  || { echo "COMPARE SELFTEST FAIL: the damaged copies were not made"; exit 1; }
	@status=0; \
	for damage in propagate:two_a subtrahend:four_b; do \
	  copy=$${damage%%:*}; task=$${damage##*:}; \
	  $(call compare_prove,$(COMPARE_DIR)/selftest/$$copy.sv,$(COMPARE_DIR)/selftest/$$copy,$$task); \
	  log=$(COMPARE_DIR)/selftest/$$copy.log; \
	  if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'failed assertion' $$log; then \
	    echo "COMPARE SELFTEST PASS: the $$copy damage fails $$task, $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
	  else \
	    echo "COMPARE SELFTEST FAIL: the $$copy damage was not caught in $$task, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# TAP FIFO POINTER-RESET DELAYS
# Each side of a tap FIFO clears its pointers at the edge after D edges of
# its synchronized reset (4 on the tap side, 8 on the core side), never
# earlier, and from any power-up state. Proved by k-induction on the FIFO
# alone with both clocks and resets free. The clear task is a bounded run
# on the clear alone, without the lemmas on the shift registers.
RESET_DELAY_DIR = $(BUILD)/checks/reset_delay
RESET_DELAY_PROOF = tests/formal/tlc_tap_fifo_reset_delay.sby

# reset_delay_prove(FIFO source, task, work folder)
reset_delay_prove = sed 's|FIFO_SOURCE|$(abspath $(1))|' $(RESET_DELAY_PROOF) | sby -f -d $(3) -T $(2) > $(3).log 2>&1

.PHONY: check-reset-delay check-reset-delay-selftest

check-reset-delay: $(LEVEL_DESIGN)
	rm -rf $(RESET_DELAY_DIR)/proof* && mkdir -p $(RESET_DELAY_DIR)
	@$(call reset_delay_prove,$(CHECK_RTL)/tlc_tap_fifo.sv,prove,$(RESET_DELAY_DIR)/proof); log=$(RESET_DELAY_DIR)/proof.log; \
	if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'successful proof by k-induction' $$log; then \
	  echo "RESET DELAY PASS: each side of a tap FIFO clears its pointers after exactly 4 tap or 8 core edges of its reset, proved by induction"; \
	else \
	  grep -E 'failed assertion|DONE|ERROR' $$log | sort -u; \
	  echo "RESET DELAY FAIL: the delay proof did not succeed, see $$log"; exit 1; \
	fi

# The self-test is mutant 105 of release 1.3: bit 2 of the tap-side shift
# register's value out of reset set, so the clear comes after one edge of
# reset. The bench cannot see it, because the core side's write-pointer
# synchronizer has as many stages as its reset synchronizer.
RESET_DELAY_TAP_HOLD = s/^      tap_hold <= '0;$$/      tap_hold <= 4'b0100;/

check-reset-delay-selftest: $(LEVEL_DESIGN)
	rm -rf $(RESET_DELAY_DIR)/selftest && mkdir -p $(RESET_DELAY_DIR)/selftest
	sed "$(RESET_DELAY_TAP_HOLD)" $(CHECK_RTL)/tlc_tap_fifo.sv > $(RESET_DELAY_DIR)/selftest/tap_hold.sv
	@test "$$(diff $(CHECK_RTL)/tlc_tap_fifo.sv $(RESET_DELAY_DIR)/selftest/tap_hold.sv | grep -c '^>')" -eq 1 \
	  || { echo "RESET DELAY SELFTEST FAIL: the damaged copy was not made"; exit 1; }
	@status=0; \
	for task in prove clear; do \
	  $(call reset_delay_prove,$(RESET_DELAY_DIR)/selftest/tap_hold.sv,$$task,$(RESET_DELAY_DIR)/selftest/$$task); \
	  log=$(RESET_DELAY_DIR)/selftest/$$task.log; \
	  if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'counterexample trace' $$log \
	    && ! grep -q 'successful proof' $$log; then \
	    echo "RESET DELAY SELFTEST PASS: the tap-side clear after one edge fails $$task, $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
	  else \
	    echo "RESET DELAY SELFTEST FAIL: the tap-side clear after one edge was not caught in $$task, see $$log"; status=1; \
	  fi; \
	done; exit $$status

# NEXT WINDOW COMPARE
# The tap engine gives the classifier a next window of the segment end less
# 2^30, so the compare of the segment start against it is always 0. Survivor
# 27 of whitethroat (bit 14 of the inverted next window, in engine B's
# seq_start_lt_next) is proved to leave that compare at 0, with the bit
# flipped in the generate term, the propagate term or both. The self-test
# flips bit 30 instead, which makes the compare 1 for any nonzero length.
WINDOW_NEXT_DIR = $(BUILD)/checks/window_next
WINDOW_NEXT_MITER = tests/formal/tlc_window_next_miter.sby
WINDOW_NEXT_NAME = s/^module tlc_range_classify\b/module tlc_range_classify_mutant/
WINDOW_NEXT_GENERATE = s/generate_bits = minuend\[30:0\] & ~subtrahend\[30:0\];/generate_bits = minuend[30:0] \& ~(subtrahend[30:0] ^ 31'(1 << 14));/
WINDOW_NEXT_PROPAGATE = s/propagate_bits = minuend\[30:0\] | ~subtrahend\[30:0\];/propagate_bits = minuend[30:0] | ~(subtrahend[30:0] ^ 31'(1 << 14));/
WINDOW_NEXT_BIT_30 = s/\(\(generate\|propagate\)_bits = minuend\[30:0\] [&|]\) ~subtrahend\[30:0\];/\1 ~(subtrahend[30:0] ^ 31'(1 << 30));/

# window_next_copy(copy, changed lines, sed scripts)
window_next_copy = sed -e "$(WINDOW_NEXT_NAME)" $(3) $(CHECK_RTL)/tlc_range_classify.sv > $(1) \
  && test "$$(diff $(CHECK_RTL)/tlc_range_classify.sv $(1) | grep -c '^>')" -eq $(2)

# window_next_prove(copy, work folder)
window_next_prove = sed "s|MUTANT_COPY|$(1)|" $(WINDOW_NEXT_MITER) | sby -f -d $(2) > $(2).log 2>&1

.PHONY: check-window-next check-window-next-selftest

check-window-next:
	rm -rf $(WINDOW_NEXT_DIR)/proof && mkdir -p $(WINDOW_NEXT_DIR)/proof
	@$(call window_next_copy,$(WINDOW_NEXT_DIR)/proof/generate.sv,2,-e "$(WINDOW_NEXT_GENERATE)") \
	  && $(call window_next_copy,$(WINDOW_NEXT_DIR)/proof/propagate.sv,2,-e "$(WINDOW_NEXT_PROPAGATE)") \
	  && $(call window_next_copy,$(WINDOW_NEXT_DIR)/proof/both.sv,3,-e "$(WINDOW_NEXT_GENERATE)" -e "$(WINDOW_NEXT_PROPAGATE)") \
	  || { echo "WINDOW NEXT FAIL: the copies of survivor 27 were not made"; exit 1; }
	@status=0; \
	for copy in generate propagate both; do \
	  $(call window_next_prove,$(abspath $(WINDOW_NEXT_DIR))/proof/$$copy.sv,$(WINDOW_NEXT_DIR)/proof/$$copy); \
	  log=$(WINDOW_NEXT_DIR)/proof/$$copy.log; \
	  if grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "WINDOW NEXT PASS: survivor 27, flipped in $${copy/both/both terms}, leaves the start against the next window at 0 for every start and 16-bit length"; \
	  else \
	    grep -E 'failed assertion|DONE|ERROR' $$log | sort -u; \
	    echo "WINDOW NEXT FAIL: survivor 27, flipped in $${copy/both/both terms}, see $$log"; status=1; \
	  fi; \
	done; exit $$status

check-window-next-selftest:
	rm -rf $(WINDOW_NEXT_DIR)/selftest && mkdir -p $(WINDOW_NEXT_DIR)/selftest
	@$(call window_next_copy,$(WINDOW_NEXT_DIR)/selftest/bit_30.sv,3,-e "$(WINDOW_NEXT_BIT_30)") \
	  || { echo "WINDOW NEXT SELFTEST FAIL: the damaged copy was not made"; exit 1; }
	@$(call window_next_prove,$(abspath $(WINDOW_NEXT_DIR))/selftest/bit_30.sv,$(WINDOW_NEXT_DIR)/selftest/bit_30); \
	log=$(WINDOW_NEXT_DIR)/selftest/bit_30.log; \
	if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q 'failed assertion' $$log; then \
	  echo "WINDOW NEXT SELFTEST PASS: bit 30 of the next window flipped is caught, $$(grep -m 1 -o 'failed assertion .*' $$log)"; \
	else \
	  echo "WINDOW NEXT SELFTEST FAIL: bit 30 of the next window flipped was not caught, see $$log"; exit 1; \
	fi

# INTERVAL WORD OF THE SPEED GRADE
# The grade's interval macros hold a range's end in place of its length.
# The write and read expressions of release 1.3's engine (rtl/) and of the
# level's copy are taken from the sources into one proof, which must show
# that every written word reads back the same start, end, flag and valid.
INTERVAL_WORD_DIR = $(BUILD)/checks/interval_word
INTERVAL_WORD_REFERENCE = rtl/tlc_tap_engine.sv

# interval_word_prove(level's engine, work folder)
interval_word_prove = mkdir -p $(2) && python3 scripts/interval_word.py $(INTERVAL_WORD_REFERENCE) $(1) $(2)/proof.sv > $(2)/expressions.txt \
  && yosys -q -l $(2)/proof.log -p 'read_slang $(2)/proof.sv --top tlc_interval_word; prep -top tlc_interval_word; flatten; \
  chformal -lower; select -assert-count 2 t:$$assert; sat -prove-asserts -verify -show-inputs' > /dev/null 2>&1

.PHONY: check-interval-word check-interval-word-selftest

check-interval-word: $(LEVEL_DESIGN)
	rm -rf $(INTERVAL_WORD_DIR)/proof
	@$(call interval_word_prove,$(CHECK_RTL)/tlc_tap_engine.sv,$(INTERVAL_WORD_DIR)/proof); status=$$?; \
	cat $(INTERVAL_WORD_DIR)/proof/expressions.txt 2>/dev/null; \
	if test $$status -eq 0 && grep -q 'SAT proof finished - no model found: SUCCESS' $(INTERVAL_WORD_DIR)/proof/proof.log; then \
	  echo "INTERVAL WORD PASS: every written word reads back release 1.3's start, end, flag and valid, proved by SAT"; \
	else \
	  echo "INTERVAL WORD FAIL: the proof did not succeed (status $$status), see $(INTERVAL_WORD_DIR)/proof"; exit 1; \
	fi

# The end's top bit flips also where the low bits are equal.
check-interval-word-selftest: $(LEVEL_DESIGN)
	rm -rf $(INTERVAL_WORD_DIR)/selftest && mkdir -p $(INTERVAL_WORD_DIR)/selftest
	sed 's/(range_word\[62:32\] < range_word\[30:0\])/(range_word[62:32] <= range_word[30:0])/' \
	  $(CHECK_RTL)/tlc_tap_engine.sv > $(INTERVAL_WORD_DIR)/selftest/tlc_tap_engine.sv
	@test "$$(diff $(CHECK_RTL)/tlc_tap_engine.sv $(INTERVAL_WORD_DIR)/selftest/tlc_tap_engine.sv | grep -c '^>')" -eq 1 \
	  || { echo "INTERVAL WORD SELFTEST FAIL: no damaged copy of tlc_tap_engine.sv"; exit 1; }
	@$(call interval_word_prove,$(INTERVAL_WORD_DIR)/selftest/tlc_tap_engine.sv,$(INTERVAL_WORD_DIR)/selftest/proof); status=$$?; \
	log=$(INTERVAL_WORD_DIR)/selftest/proof/proof.log; \
	if test $$status -ne 0 && grep -q 'SAT proof finished - model found: FAIL' $$log; then \
	  echo "INTERVAL WORD SELFTEST PASS: an end whose top bit flips at equal low bits fails the proof"; \
	else \
	  echo "INTERVAL WORD SELFTEST FAIL: the damaged read was not caught (status $$status)"; exit 1; \
	fi
