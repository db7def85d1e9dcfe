# MACRO CLOCK CHECK
# One bench run in Poppy with a checker bound into every macro model. The
# checker stays outside tb/ and design.json, so the sign-off bench is unchanged.
MACRO_CLOCK_DIR = $(BUILD)/checks/macro_clock
MACRO_CLOCK_TEST = +test=counters
MACRO_CLOCK_SEED = 1
MACRO_CLOCK_CHECKERS = 48
MACRO_CLOCK_CHECKER = tests/macro_clock/tlc_macro_clock_check.sv
MACRO_CLOCK_MESSAGE = an input changed between rising edges
MACRO_CLOCK_SOURCES = $(shell python3 -c 'import glob, json; design = json.load(open("design.json")); files = []; \
  [files.append(f) for p in design["files"] + design["bench"]["files"] for f in sorted(glob.glob(p)) if f not in files]; \
  print(" ".join(files))') $(MACRO_CLOCK_CHECKER)

macro_clock_sim = poppy sim -f $(1) --top whitethroat_tb --seed $(MACRO_CLOCK_SEED) --threads 2 --build-threads 2 \
  $(MACRO_CLOCK_TEST) > $(2) 2>&1

.PHONY: check-macro-clock check-macro-clock-selftest

# 48 checkers: 20 of the 256 x 128 SRAMs, 8 of the 128 x 64 SRAMs and a write
# and a read port on each of the 10 register files.
check-macro-clock:
	mkdir -p $(MACRO_CLOCK_DIR)
	printf '%s\n' $(MACRO_CLOCK_SOURCES) > $(MACRO_CLOCK_DIR)/files.f
	@$(call macro_clock_sim,$(MACRO_CLOCK_DIR)/files.f,$(MACRO_CLOCK_DIR)/macro_clock.log); status=$$?; \
	log=$(MACRO_CLOCK_DIR)/macro_clock.log; \
	checkers=$$(grep -c '^macro_clock: ' $$log); changes=$$(grep -c '$(MACRO_CLOCK_MESSAGE)' $$log); \
	grep -E '^ERROR' $$log | head -8; \
	if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && test $$checkers -eq $(MACRO_CLOCK_CHECKERS) \
	  && test $$changes -eq 0; then \
	  echo "MACRO CLOCK PASS: $$checkers macro ports, every input changed only at a rising edge of its own clock pin"; \
	else \
	  echo "MACRO CLOCK FAIL: status $$status, $$checkers of $(MACRO_CLOCK_CHECKERS) checkers reported, $$changes inputs changed between rising edges"; \
	  exit 1; \
	fi

# The 256 x 128 SRAM wrapper's clock pin is inverted in a copy of the RTL.
check-macro-clock-selftest:
	rm -rf $(MACRO_CLOCK_DIR)/selftest
	mkdir -p $(MACRO_CLOCK_DIR)/selftest/rtl
	cp rtl/*.sv $(MACRO_CLOCK_DIR)/selftest/rtl/
	sed -i 's/^\( *\.clk *\)(clk)/\1(~clk)/' $(MACRO_CLOCK_DIR)/selftest/rtl/tlc_sram_256x128.sv
	@grep -q '(~clk)' $(MACRO_CLOCK_DIR)/selftest/rtl/tlc_sram_256x128.sv \
	  || { echo "MACRO CLOCK SELFTEST FAIL: the damaged copy was not made"; exit 1; }
	printf '%s\n' $(MACRO_CLOCK_SOURCES) | sed 's#^rtl/#$(MACRO_CLOCK_DIR)/selftest/rtl/#' \
	  > $(MACRO_CLOCK_DIR)/selftest/files.f
	@$(call macro_clock_sim,$(MACRO_CLOCK_DIR)/selftest/files.f,$(MACRO_CLOCK_DIR)/selftest/macro_clock.log); \
	status=$$?; log=$(MACRO_CLOCK_DIR)/selftest/macro_clock.log; \
	changes=$$(grep -c '$(MACRO_CLOCK_MESSAGE)' $$log); \
	bench=$$(grep -q '^BENCH PASS' $$log && echo passed || echo failed); \
	if test $$status -ne 0 && grep -q 'u_sram.u_macro.u_clock_check: $(MACRO_CLOCK_MESSAGE) of clk' $$log; then \
	  echo "MACRO CLOCK SELFTEST PASS: the inverted SRAM clock pin was caught in $$changes reports, the bench alone $$bench"; \
	else \
	  echo "MACRO CLOCK SELFTEST FAIL: the inverted SRAM clock pin was not caught (status $$status)"; exit 1; \
	fi
