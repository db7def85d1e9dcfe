# MISS COUNT SATURATION PROOF
# A miss count needs 2^32 misses to saturate, which no simulation reaches, so
# the saturating count is proved by induction on the register block alone.
SATURATION_DIR = $(BUILD)/checks/saturation
SATURATION_PROPERTIES = tests/formal/tlc_registers_saturation.sv
SATURATION_ASSERTS = 6

SATURATION_SOURCES = rtl/tlc_pkg.sv rtl/tlc_clock_gate.sv tests/formal/tlc_clock_gate_cell.sv

# The gated counters give the block more than one clock, so clk2fflogic moves
# every flop and the gate latch onto the solver step, and clk is left free to
# cover every waveform. The base case holds reset through one low and one high
# phase. clk2fflogic turns the gate latch into a flop on clk, and check -assert
# fails on any loop left through the enable. An induction step that fails at
# every length up to the last is an undecided proof, and counts as failed.
saturation_prove = yosys -q -l $(2) -p 'read_slang $(SATURATION_PROPERTIES) $(SATURATION_SOURCES) $(1) \
  --top tlc_registers_saturation; proc; flatten; opt; clk2fflogic; opt_clean; check -assert; \
  select -assert-count $(SATURATION_ASSERTS) t:$$assert; select -assert-none t:$$assume; \
  sat -tempinduct -prove-asserts -seq 1 -set-at 1 rst 1 -set-at 1 clk 0 -set-at 2 clk 1 -maxsteps 4 -verify' > /dev/null 2>&1

.PHONY: check-saturation check-saturation-selftest

check-saturation:
	mkdir -p $(SATURATION_DIR)
	@$(call saturation_prove,rtl/tlc_registers.sv,$(SATURATION_DIR)/saturation.log); status=$$?; \
	if test $$status -eq 0 && grep -q '^Induction step proven: SUCCESS' $(SATURATION_DIR)/saturation.log; then \
	  echo "SATURATION PASS: miss counts read over the ring saturate at 0xFFFFFFFF, proved by induction"; \
	else \
	  grep -E '^ERROR|proof failed|Induction step failed' $(SATURATION_DIR)/saturation.log | sort -u; \
	  echo "SATURATION FAIL: the saturation proof did not succeed (status $$status)"; exit 1; \
	fi

# The tap B saturation compare sees bit 28 of the count stuck at 0, so the
# count wraps to 0 after 0xFFFFFFFF.
check-saturation-selftest:
	mkdir -p $(SATURATION_DIR)/selftest
	sed '/miss_b_full <=/s/miss_b_count == /{miss_b_count[31:29], 1'"'"'b0, miss_b_count[27:0]} == /' \
	  rtl/tlc_registers.sv > $(SATURATION_DIR)/selftest/tlc_registers.sv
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
