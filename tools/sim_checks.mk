# MACRO CLOCK CHECK
# One bench run in Poppy with a checker bound into every memory wrapper. The
# checker stays outside tb/ and design.json, so the sign-off bench is unchanged.
# The clock gate cell comes from the kit's own model (SIM_CELL_MODELS).
MACRO_CLOCK_DIR = $(BUILD)/checks/macro_clock
MACRO_CLOCK_TEST = +test=counters
MACRO_CLOCK_SEED = 1
MACRO_CLOCK_CHECKERS = $(LEVEL_MACRO_CLOCK_PINS)
MACRO_CLOCK_CHECKER = tests/macro_clock/tlc_macro_clock_check.sv
MACRO_CLOCK_MESSAGES = an input changed|rose away from|did not pulse|pulsed on a rising edge without enable|no pulse of|no rising edge of
MACRO_CLOCK_SOURCES = $(shell python3 -c 'import glob, json; design = json.load(open("$(LEVEL_DESIGN)")); files = []; \
  [files.append(f) for p in design["files"] + design["bench"]["files"] for f in sorted(glob.glob(p)) if f not in files]; \
  print(" ".join(files))') $(MACRO_CLOCK_CHECKER)

# The bench's defines from the level's design description, as -D options.
MACRO_CLOCK_DEFINES = $(shell python3 -c 'import json; defines = json.load(open("$(LEVEL_DESIGN)"))["bench"].get("defines") or {}; \
  items = defines.items() if isinstance(defines, dict) else [entry.split("=", 1) if "=" in entry else (entry, None) for entry in defines]; \
  print(" ".join("-D" + name + ("" if value is None else "=" + str(value)) for name, value in items))')

macro_clock_sim = poppy sim -f $(1) --top whitethroat_tb $(MACRO_CLOCK_DEFINES) --seed $(MACRO_CLOCK_SEED) --threads 2 --build-threads 2 \
  $(MACRO_CLOCK_TEST) > $(2) 2>&1

# A copy of the level's RTL in folder $(1) with file $(3) edited by the sed
# command $(2), and its file list.
macro_clock_damage = rm -rf $(1) && mkdir -p $(1)/rtl && cp -r $(CHECK_RTL)/. $(1)/rtl/ && sed -i $(2) $(1)/rtl/$(3) \
  && { ! cmp -s $(CHECK_RTL)/$(3) $(1)/rtl/$(3) || { echo "MACRO CLOCK SELFTEST FAIL: no damaged copy of $(3)"; exit 1; }; } \
  && { printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(MACRO_CLOCK_SOURCES) | sed 's\#^$(CHECK_RTL)/\#$(1)/rtl/\#'; } \
  > $(1)/files.f

.PHONY: check-macro-clock check-macro-clock-selftest

# A checker a macro clock pin: 48 at whitethroat (20 of the 256 x 128 SRAMs, 8
# of the 128 x 64 SRAMs and a write and a read port on each of the 10 register
# files) and 40 at whitethroat_i2, which has 12 of the 256 x 128 SRAMs.
check-macro-clock: $(LEVEL_DESIGN)
	$(call check_need,$(SIM_CELL_MODELS),MACRO CLOCK,no model of the kit's clock gate in $(SIM_CELL_DIR))
	mkdir -p $(MACRO_CLOCK_DIR)
	{ printf -- '-v\n%s\n' $(SIM_CELL_MODELS); printf '%s\n' $(MACRO_CLOCK_SOURCES); } > $(MACRO_CLOCK_DIR)/files.f
	@$(call macro_clock_sim,$(MACRO_CLOCK_DIR)/files.f,$(MACRO_CLOCK_DIR)/macro_clock.log); status=$$?; \
	log=$(MACRO_CLOCK_DIR)/macro_clock.log; \
	checkers=$$(grep -c '^macro_clock: ' $$log); faults=$$(grep -cE '$(MACRO_CLOCK_MESSAGES)' $$log); \
	edges=$$(sed -n 's/^macro_clock: .* \([0-9]*\) rising edges of .*, \([0-9]*\) enabled, \([0-9]*\) pulses, .*/\1 \2 \3/p' $$log \
	  | awk '{ e += $$1; n += $$2; p += $$3 } END { printf "%d rising edges, %d enabled, %d pulses", e, n, p }'); \
	grep -E '^ERROR' $$log | head -8; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && test $$checkers -eq $(MACRO_CLOCK_CHECKERS) \
	  && test $$faults -eq 0; then \
	  echo "MACRO CLOCK PASS: $$checkers macro ports, every input changed only at a rising edge of its port's clock,"; \
	  echo "MACRO CLOCK PASS: every gated clock pin pulsed on exactly the enabled edges ($$edges)"; \
	else \
	  echo "MACRO CLOCK FAIL: status $$status, $$checkers of $(MACRO_CLOCK_CHECKERS) checkers reported, $$faults reports"; \
	  exit 1; \
	fi

# Three damaged copies of the RTL: the clock into the 256 x 128 SRAM's gate
# is inverted, the gated clock at the SRAM's pin is inverted (mutant 24 of
# the speed grade, on one of those SRAMs), and a FIFO register file's read
# gate takes the write enable.
MACRO_CLOCK_SELFTEST = $(MACRO_CLOCK_DIR)/selftest
MACRO_CLOCK_INVERT = 's/^\( *\.clk *\)(clk)/\1(~clk)/'
MACRO_CLOCK_PIN_INVERT = 's/^\( *\.clk *\)(macro_clk)/\1(~macro_clk)/'
MACRO_CLOCK_WRONG_ENABLE = '/u_read_gate/,/gated_clk/s/(read_enable)/(write_enable)/'

check-macro-clock-selftest: $(LEVEL_DESIGN)
	$(call check_need,$(SIM_CELL_MODELS),MACRO CLOCK,no model of the kit's clock gate in $(SIM_CELL_DIR))
	$(call macro_clock_damage,$(MACRO_CLOCK_SELFTEST)/inverted,$(MACRO_CLOCK_INVERT),tlc_sram_256x128.sv)
	$(call macro_clock_damage,$(MACRO_CLOCK_SELFTEST)/pin,$(MACRO_CLOCK_PIN_INVERT),tlc_sram_256x128.sv)
	$(call macro_clock_damage,$(MACRO_CLOCK_SELFTEST)/enable,$(MACRO_CLOCK_WRONG_ENABLE),tlc_rf_64x64.sv)
	@status=0; \
	$(call macro_clock_sim,$(MACRO_CLOCK_SELFTEST)/inverted/files.f,$(MACRO_CLOCK_SELFTEST)/inverted/macro_clock.log); \
	code=$$?; log=$(MACRO_CLOCK_SELFTEST)/inverted/macro_clock.log; \
	bench=$$(grep -q '^BENCH PASS' $$log && echo passed || echo failed); \
	grep -m 2 'u_sram.u_clock_check: ' $$log; \
	if test $$code -ne 0 && grep -q 'u_sram.u_clock_check: the gated clk rose away from a rising edge of clk' $$log; then \
	  echo "MACRO CLOCK SELFTEST: the inverted SRAM clock was caught, the bench alone $$bench"; \
	else \
	  echo "MACRO CLOCK SELFTEST: the inverted SRAM clock was not caught (status $$code)"; status=1; \
	fi; \
	$(call macro_clock_sim,$(MACRO_CLOCK_SELFTEST)/pin/files.f,$(MACRO_CLOCK_SELFTEST)/pin/macro_clock.log); \
	code=$$?; log=$(MACRO_CLOCK_SELFTEST)/pin/macro_clock.log; \
	bench=$$(grep -q '^BENCH PASS' $$log && echo passed || echo failed); \
	grep -m 2 'u_sram.u_clock_check: ' $$log; \
	if test $$code -ne 0 && grep -q 'u_sram.u_clock_check: the gated clk rose away from a rising edge of clk' $$log; then \
	  echo "MACRO CLOCK SELFTEST: the SRAM clock inverted at its pin was caught, the bench alone $$bench"; \
	else \
	  echo "MACRO CLOCK SELFTEST: the SRAM clock inverted at its pin was not caught (status $$code)"; status=1; \
	fi; \
	$(call macro_clock_sim,$(MACRO_CLOCK_SELFTEST)/enable/files.f,$(MACRO_CLOCK_SELFTEST)/enable/macro_clock.log); \
	code=$$?; log=$(MACRO_CLOCK_SELFTEST)/enable/macro_clock.log; \
	bench=$$(grep -q '^BENCH PASS' $$log && echo passed || echo failed); \
	grep -m 2 'u_read_clock_check: ' $$log; \
	if test $$code -ne 0 && grep -qE 'u_ram.u_read_clock_check: rclk (did not pulse on an enabled|pulsed on a rising edge without)' $$log; then \
	  echo "MACRO CLOCK SELFTEST: the FIFO read gate on the write enable was caught, the bench alone $$bench"; \
	else \
	  echo "MACRO CLOCK SELFTEST: the FIFO read gate on the write enable was not caught (status $$code)"; status=1; \
	fi; \
	if test $$status -eq 0; then echo "MACRO CLOCK SELFTEST PASS: all three damaged copies failed"; \
	else echo "MACRO CLOCK SELFTEST FAIL"; exit 1; fi
