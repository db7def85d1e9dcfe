# SYNCHRONIZER CHAINS
# Stage distances and the settling slack of each chain's first stage at SS,
# on the routed layout in $(BUILD). SYNC_REPORT_LAYOUT says where that
# layout came from, for the report in doc/. A level that sets
# LEVEL_SYNC_SPAN_UM fails on a chain whose stages stand further apart.
SYNC_DIR = $(BUILD)/checks/sync_chains
SYNC_DOC = doc/sync_chains$(LEVEL_DOC_SUFFIX).rst
SYNC_REPORT_LAYOUT ?= the flow's routed layout in the build folder, made from the same checkout

# Runs the session on DEF and SPEF into folder DIR, with the span bound
# SPAN where one is given: $(call sync_session,DEF,SPEF,DIR,SPAN)
sync_session = CHECK_CORNER=slow CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_CONFIG=$(CONFIG) CHECK_LEVEL=$(LEVEL) \
  CHECK_BUILD=$(BUILD) CHECK_LAYOUT_NAME="$(SYNC_REPORT_LAYOUT)" CHECK_DOC=$(abspath $(3))/sync_chains.rst \
  CHECK_RTL=$(CHECK_RTL) CHECK_SYNC_SPAN_UM=$(4) $(CHECK_TCL_SHELL) scripts/sync_chains.tcl > $(3)/sync_chains.log 2>&1

.PHONY: sync-report sync-report-doc sync-report-selftest

sync-report:
	$(call check_need,$(CHECK_TCL_SHELL),SYNC CHAINS,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),SYNC CHAINS,no routed DEF in $(CHECK_FLOW))
	mkdir -p $(SYNC_DIR)
	@rm -f $(SYNC_DIR)/sync_chains.rst; corner=slow; $(check_spef); \
	$(call sync_session,$(CHECK_ROUTED),$$spef,$(SYNC_DIR),$(LEVEL_SYNC_SPAN_UM)); status=$$?; \
	grep -E '^sync_|^SYNC CHAINS' $(SYNC_DIR)/sync_chains.log; \
	test $$status -eq 0 && grep -q '^SYNC CHAINS PASS' $(SYNC_DIR)/sync_chains.log

sync-report-doc: sync-report
	cp $(SYNC_DIR)/sync_chains.rst $(SYNC_DOC)

# The second stage of u_core_reset_tapa is renamed in copies of the layout
# and its extraction, so that chain has one stage and must fail. In a second
# copy of the layout the second stage of u_core_reset moves 10 um further
# than the span bound, which must fail that chain. A level without a bound
# is tested at 20 um.
SYNC_SELFTEST = $(SYNC_DIR)_selftest
SYNC_SELFTEST_SPAN_UM = $(or $(LEVEL_SYNC_SPAN_UM),20)

sync-report-selftest:
	$(call check_need,$(CHECK_TCL_SHELL),SYNC CHAINS SELFTEST,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),SYNC CHAINS SELFTEST,no routed DEF in $(CHECK_FLOW))
	rm -rf $(SYNC_SELFTEST)
	mkdir -p $(SYNC_SELFTEST)
	@corner=slow; $(check_spef); rename='s/\(u_core_reset_tapa\\\?\.\)stage\(\\\[1\\\]\)/\1spare\2/g'; \
	sed "$$rename" $(CHECK_ROUTED) > $(SYNC_SELFTEST)/damaged.def; \
	sed "$$rename" $$spef > $(SYNC_SELFTEST)/damaged.spef; \
	! cmp -s $(CHECK_ROUTED) $(SYNC_SELFTEST)/damaged.def || { echo "SYNC CHAINS SELFTEST ERROR: nothing renamed"; exit 2; }; \
	$(call sync_session,$(SYNC_SELFTEST)/damaged.def,$(SYNC_SELFTEST)/damaged.spef,$(SYNC_SELFTEST),$(LEVEL_SYNC_SPAN_UM)); status=$$?; \
	grep -E '^sync_chains: MISS|^SYNC CHAINS' $(SYNC_SELFTEST)/sync_chains.log; \
	if test $$status -eq 1 && grep -Eq 'MISS (.*\.)?u_core_reset_tapa has one stage' $(SYNC_SELFTEST)/sync_chains.log \
	  && test ! -f $(SYNC_SELFTEST)/sync_chains.rst; then \
	  echo "SYNC CHAINS SELFTEST PASS: the chain left with one stage was reported and no report written"; \
	else \
	  echo "SYNC CHAINS SELFTEST FAIL: status $$status on the damaged layout"; exit 1; \
	fi
	mkdir -p $(SYNC_SELFTEST)/span
	python3 tests/sync_stage_move.py $(CHECK_ROUTED) $(SYNC_SELFTEST)/span/damaged.def u_core_reset 1 \
	  $$(python3 -c 'print($(SYNC_SELFTEST_SPAN_UM) + 10)')
	@corner=slow; $(check_spef); cp $$spef $(SYNC_SELFTEST)/span/damaged.spef; \
	$(call sync_session,$(SYNC_SELFTEST)/span/damaged.def,$(SYNC_SELFTEST)/span/damaged.spef,$(SYNC_SELFTEST)/span,$(SYNC_SELFTEST_SPAN_UM)); status=$$?; \
	grep -E '^sync_chains: MISS|^SYNC CHAINS' $(SYNC_SELFTEST)/span/sync_chains.log; \
	if test $$status -eq 1 && grep -Eq 'MISS u_core_reset spans [0-9.]+ um between stages [0-9]+ and [0-9]+, over the bound' \
	  $(SYNC_SELFTEST)/span/sync_chains.log && test ! -f $(SYNC_SELFTEST)/span/sync_chains.rst; then \
	  echo "SYNC CHAINS SELFTEST PASS: u_core_reset spread over the bound of $(SYNC_SELFTEST_SPAN_UM) um was reported and no report written"; \
	else \
	  echo "SYNC CHAINS SELFTEST FAIL: status $$status on the layout with u_core_reset spread"; exit 1; \
	fi
