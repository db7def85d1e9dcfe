# PROJECT CHECKS: TOOL COMMANDS
# The layout checks in scripts/ are Tcl sessions of the place-and-route tool,
# one corner and one mode each, so a session needs few threads.
CHECK_TCL_SHELL = $(LAYPNR) -exit -no_splash -threads 2

# FOUR-STATE RESET CHECK
# The simulator starts every register and memory at X by default.
RESET_XCHECK_DIR = $(BUILD)/checks/reset_xcheck
RESET_XCHECK_SEED ?= 1
RESET_XCHECK_SOURCES = $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))') \
  $(sort $(wildcard macros/*.sv)) tests/reset_xcheck_tb.sv

.PHONY: check-reset-x check-reset-x-selftest

check-reset-x:
	mkdir -p $(RESET_XCHECK_DIR)
	printf '%s\n' $(RESET_XCHECK_SOURCES) > $(RESET_XCHECK_DIR)/files.f
	poppy sim -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb --seed $(RESET_XCHECK_SEED) \
	  > $(RESET_XCHECK_DIR)/reset_xcheck.log 2>&1; status=$$?; \
	grep -E '^reset_xcheck:|^RESET XCHECK' $(RESET_XCHECK_DIR)/reset_xcheck.log; \
	test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(RESET_XCHECK_DIR)/reset_xcheck.log

# With the core reset held released, evt_tvalid must show as unknown.
check-reset-x-selftest:
	mkdir -p $(RESET_XCHECK_DIR)
	printf '%s\n' $(RESET_XCHECK_SOURCES) > $(RESET_XCHECK_DIR)/files.f
	poppy sim -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb --seed $(RESET_XCHECK_SEED) +skip_reset=core \
	  > $(RESET_XCHECK_DIR)/selftest.log 2>&1; status=$$?; \
	grep -E '^reset_xcheck:|^RESET XCHECK' $(RESET_XCHECK_DIR)/selftest.log; \
	if test $$status -ne 0 && grep -q 'evt_tvalid is unknown' $(RESET_XCHECK_DIR)/selftest.log \
	  && grep -q '^RESET XCHECK FAIL' $(RESET_XCHECK_DIR)/selftest.log; then \
	  echo "RESET XCHECK SELFTEST PASS: a skipped core reset leaves evt_tvalid unknown"; \
	else \
	  echo "RESET XCHECK SELFTEST FAIL: a skipped core reset was not caught (status $$status)"; exit 1; \
	fi
