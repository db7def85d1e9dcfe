# HOLD BUFFER REPORT
# The report in doc/ is generated from the routed layout in $(BUILD), one
# timing session a corner and mode. HOLD_REPORT_PARASITICS may name a folder
# of SS.spef, TT.spef and FF.spef (the sign-off command's extraction) in
# place of the flow's. HOLD_REPORT_LAYOUT says where the layout came from.
HOLD_REPORT_DIR = $(BUILD)/checks/hold_report
HOLD_REPORT_DOC = doc/hold_buffers$(LEVEL_DOC_SUFFIX).rst
# A speed grade, whose RTL differs from whitethroat's by timing changes
# alone, reads whitethroat's crossing list.
HOLD_REPORT_CROSSINGS_SUFFIX = $(if $(filter $(LEVEL),$(SPEED_LEVELS)),,$(LEVEL_DOC_SUFFIX))
HOLD_REPORT_CROSSINGS = crossings/crossings$(HOLD_REPORT_CROSSINGS_SUFFIX).tsv
HOLD_REPORT_LIMIT = 6.0
HOLD_REPORT_PARASITICS ?=
HOLD_REPORT_LAYOUT ?= the flow's routed layout in the build folder, made from the same checkout

hold_report_spef = if test -n "$(HOLD_REPORT_PARASITICS)"; then \
  spef=$(HOLD_REPORT_PARASITICS)/$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac).spef; \
  else $(check_spef); fi

.PHONY: hold-report hold-report-sessions hold-report-selftest

hold-report-sessions:
	$(call check_need,$(CHECK_TCL_SHELL),HOLD REPORT,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),HOLD REPORT,no routed DEF in $(CHECK_FLOW))
	mkdir -p $(HOLD_REPORT_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(hold_report_spef); log=$(HOLD_REPORT_DIR)/hold_$${corner}_$$mode.log; \
	  rm -f $(HOLD_REPORT_DIR)/hold_$${corner}_$$mode.tsv; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DEF=$(CHECK_ROUTED) CHECK_SPEF=$$spef \
	    CHECK_CROSSINGS=$(HOLD_REPORT_CROSSINGS) CHECK_OUT=$(abspath $(HOLD_REPORT_DIR))/hold_$${corner}_$$mode.tsv \
	    $(CHECK_TCL_SHELL) scripts/hold_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^hold_report:|^HOLD REPORT' $$log || status=1; \
	  grep -q '^HOLD REPORT DONE' $$log || status=1; \
	done; done; exit $$status

hold-report: hold-report-sessions
	python3 scripts/hold_report.py report --sessions $(HOLD_REPORT_DIR) --out $(HOLD_REPORT_DOC) \
	  --limit $(HOLD_REPORT_LIMIT) --crossings $(HOLD_REPORT_CROSSINGS) --layout "$(HOLD_REPORT_LAYOUT)" \
	  --build $(BUILD) --design $(LEVEL)

# The report on damaged copies of the session records, and one session on a
# crossings list with a line cut short.
hold-report-selftest: hold-report-sessions
	python3 scripts/hold_report.py selftest --sessions $(HOLD_REPORT_DIR) --limit $(HOLD_REPORT_LIMIT) \
	  --work $(HOLD_REPORT_DIR)_selftest
	@mkdir -p $(HOLD_REPORT_DIR)_selftest/crossings; \
	damaged=$(abspath $(HOLD_REPORT_DIR))_selftest/crossings/crossings.tsv; \
	{ head -n 2 $(HOLD_REPORT_CROSSINGS); printf 'func\tu_ring_node.request_toggle\n'; } > $$damaged; \
	corner=fast; $(hold_report_spef); log=$(HOLD_REPORT_DIR)_selftest/crossings/session.log; \
	CHECK_CORNER=fast CHECK_MODE=func CHECK_DEF=$(CHECK_ROUTED) CHECK_SPEF=$$spef CHECK_CROSSINGS=$$damaged \
	  CHECK_OUT=$(abspath $(HOLD_REPORT_DIR))_selftest/crossings/hold_fast_func.tsv \
	  $(CHECK_TCL_SHELL) scripts/hold_report.tcl > $$log 2>&1; status=$$?; \
	if test $$status -eq 2 && grep -q '^HOLD REPORT ERROR: .*line 3 cannot be read' $$log; then \
	  echo "hold_report selftest: damaged crossings list: exit 2 as expected"; \
	  echo "HOLD REPORT SELFTEST PASS: the session stops on a damaged crossings list"; \
	else \
	  echo "HOLD REPORT SELFTEST FAIL: the session on a damaged crossings list gave exit $$status"; exit 1; \
	fi
