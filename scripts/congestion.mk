# GLOBAL-ROUTE CONGESTION
# scripts/route_congestion.tcl routes the level's routed layout globally
# again. The figures come from the router's final congestion table in the
# log: gcell edges over the derated capacity per layer, edges short of
# tracks, demand and the tightest gcell. The target fails where an edge is
# short of tracks or where the log holds no table.
CONGESTION_DIR = $(BUILD)/checks/route_congestion
CONGESTION_LAYOUTS = $(LEVEL):$(CHECK_ROUTED)
CONGESTION_READ = python3 scripts/route_congestion.py

# Routes one layout into DIR/NAME.log: $(call congestion_session,NAME,DEF,DIR,SETTINGS)
congestion_session = $(4) CHECK_DEF=$(2) CHECK_REPORT=$(abspath $(3))/$(1).rpt \
  $(CHECK_TCL_SHELL) scripts/route_congestion.tcl > $(3)/$(1).log 2>&1

.PHONY: route-congestion route-congestion-selftest

route-congestion:
	$(call check_need,$(CHECK_TCL_SHELL),ROUTE CONGESTION,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),ROUTE CONGESTION,no routed DEF in $(CHECK_FLOW))
	rm -rf $(CONGESTION_DIR)
	mkdir -p $(CONGESTION_DIR)
	@status=0; logs=""; for entry in $(CONGESTION_LAYOUTS); do \
	  name=$${entry%%:*}; def=$${entry#*:}; \
	  test -n "$$def" || { echo "ROUTE CONGESTION ERROR: no routed DEF of $$name"; exit 2; }; \
	  $(call congestion_session,$$name,$$def,$(CONGESTION_DIR)) || { tail -n 5 $(CONGESTION_DIR)/$$name.log; \
	    echo "ROUTE CONGESTION ERROR: the session on $$def failed"; exit 2; }; \
	  logs="$$logs $$name=$(CONGESTION_DIR)/$$name.log"; done; \
	$(CONGESTION_READ) $$logs | tee $(CONGESTION_DIR)/summary.txt; exit $${PIPESTATUS[0]}

# The self-test routes the level's layout with M6 and M7 taken away. The
# remaining layers are short of tracks, and the target must fail on it.
CONGESTION_SELFTEST = $(CONGESTION_DIR)_selftest

route-congestion-selftest:
	$(call check_need,$(CHECK_TCL_SHELL),ROUTE CONGESTION SELFTEST,no Tcl session for the layout checks)
	$(call check_need,$(CHECK_ROUTED),ROUTE CONGESTION SELFTEST,no routed DEF in $(CHECK_FLOW))
	rm -rf $(CONGESTION_SELFTEST)
	mkdir -p $(CONGESTION_SELFTEST)
	@$(call congestion_session,$(LEVEL),$(CHECK_ROUTED),$(CONGESTION_SELFTEST),CHECK_MAX_LAYER=M5) \
	  || { echo "ROUTE CONGESTION SELFTEST ERROR: the session failed"; exit 2; }; \
	$(CONGESTION_READ) $(LEVEL)=$(CONGESTION_SELFTEST)/$(LEVEL).log > $(CONGESTION_SELFTEST)/summary.txt; status=$$?; \
	cat $(CONGESTION_SELFTEST)/summary.txt; \
	if test $$status -eq 1 && grep -q '^ROUTE CONGESTION FAIL' $(CONGESTION_SELFTEST)/summary.txt; then \
	  echo "ROUTE CONGESTION SELFTEST PASS: the layout routed on M2 to M5 fails"; \
	else echo "ROUTE CONGESTION SELFTEST FAIL: status $$status on M2 to M5"; exit 1; fi
	@# The reader must also refuse a log without the final table.
	@head -n 20 $(CONGESTION_SELFTEST)/$(LEVEL).log > $(CONGESTION_SELFTEST)/cut.log; \
	$(CONGESTION_READ) $(LEVEL)=$(CONGESTION_SELFTEST)/cut.log > $(CONGESTION_SELFTEST)/cut.txt; status=$$?; \
	if test $$status -eq 2; then echo "ROUTE CONGESTION SELFTEST PASS: a cut log is refused"; \
	else cat $(CONGESTION_SELFTEST)/cut.txt; echo "ROUTE CONGESTION SELFTEST FAIL: a cut log gave status $$status"; exit 1; fi
