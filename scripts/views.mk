# VIEW COMPARISON
# The views of VIEWS_NEW (the level's own views unless given) against those
# of VIEWS_BASE: the LEF, every Liberty view and the netlist's ports in
# detail, the other views by content. Every difference is listed, and the
# target ends with status 1 where there is one, as diff does.
VIEWS_NEW ?= $(VIEWS_DIR)
VIEWS_COMPARE_OUT = $(VIEWS_WORK)/compare.txt
VIEWS_COMPARE = python3 scripts/views_compare.py --design $(VIEWS_DESIGN)

.PHONY: views-compare views-compare-selftest

views-compare:
	@test -n "$(VIEWS_BASE)" || { echo "VIEWS COMPARE ERROR: give the folder of the views to compare with as VIEWS_BASE"; exit 2; }
	@mkdir -p $(VIEWS_WORK)
	@$(VIEWS_COMPARE) $(VIEWS_BASE) $(VIEWS_NEW) > $(VIEWS_COMPARE_OUT); status=$$?; \
	grep -E '^(difference|VIEWS)' $(VIEWS_COMPARE_OUT); \
	echo "views compare: every arc group and count in $(VIEWS_COMPARE_OUT)"; exit $$status

# SELFTEST
# Each case compares the level's views with a copy, damaged as given, and
# must end with the status, the line and the number of differences given.
# Two cases leave the copy whole or stay within the tolerance, and must find
# no difference. Files left whole are hard links.
VIEWS_COMPARE_SELFTEST = $(VIEWS_WORK)/compare_selftest
VIEWS_COMPARE_CASES = same lef_shape lef_obstruction liberty_table liberty_within liberty_period liberty_pin \
  liberty_missing netlist_port sdc_content

VIEWS_COMPARE_DAMAGE_same = true
VIEWS_COMPARE_STATUS_same = 0
VIEWS_COMPARE_COUNT_same = 0
VIEWS_COMPARE_EXPECT_same = ^VIEWS SAME: no difference$$

# The pin moves by one M4 track (48 nm) along the west edge.
VIEWS_COMPARE_DAMAGE_lef_shape = awk '/^  PIN tapa_valid$$/ { pin = 1 } pin && /^ *RECT / && !done { $$3 = sprintf("%g", $$3 + 0.048); \
  $$5 = sprintf("%g", $$5 + 0.048); done = 1 } { print } /^  END tapa_valid$$/ { pin = 0 }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN).lef > $$dir/lef.new && mv -f $$dir/lef.new $$dir/$(VIEWS_DESIGN).lef
VIEWS_COMPARE_STATUS_lef_shape = 1
VIEWS_COMPARE_COUNT_lef_shape = 2
VIEWS_COMPARE_EXPECT_lef_shape = ^difference: $(VIEWS_DESIGN).lef: pin tapa_valid: shape M4 RECT .* only in new$$

VIEWS_COMPARE_DAMAGE_lef_obstruction = awk '/^  OBS$$/ { obstruction = 1 } obstruction && /^    LAYER M7 ;$$/ { getline; next } { print }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN).lef > $$dir/lef.new && mv -f $$dir/lef.new $$dir/$(VIEWS_DESIGN).lef
VIEWS_COMPARE_STATUS_lef_obstruction = 1
VIEWS_COMPARE_COUNT_lef_obstruction = 1
VIEWS_COMPARE_EXPECT_lef_obstruction = ^difference: $(VIEWS_DESIGN).lef: obstruction: shape M7 RECT .* only in base$$

# The first figure of the setup table of tapa_valid rises by 2 ps.
VIEWS_COMPARE_DAMAGE_liberty_table = awk '/^    pin\("tapa_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
  setup && /values\("/ && !done { match($$0, /-?[0-9.]+/); \
  $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 2) substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_tt.lib > $$dir/lib.new && mv -f $$dir/lib.new $$dir/$(VIEWS_DESIGN)_tt.lib
VIEWS_COMPARE_STATUS_liberty_table = 1
VIEWS_COMPARE_COUNT_liberty_table = 1
VIEWS_COMPARE_EXPECT_liberty_table = ^difference: $(VIEWS_DESIGN)_tt.lib: arc tapa_valid setup_rising from tapa_clk: rise_constraint: 1 of 64 points beyond tolerance, largest \+2.00 ps

# The minimum period of core_clk rises by 0.3 ps, under 0.5 ps and 1%, and
# then by 10 ps, above both.
VIEWS_COMPARE_DAMAGE_period = awk '/^    pin\("core_clk"\)/ { pin = 1 } pin && /timing_type : minimum_period/ { period = 1 } \
  period && /values\("/ && !done { match($$0, /[0-9.]+/); \
  $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + $(1)) substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib > $$dir/lib.new && mv -f $$dir/lib.new $$dir/$(VIEWS_DESIGN)_ss.lib
VIEWS_COMPARE_DAMAGE_liberty_within = $(call VIEWS_COMPARE_DAMAGE_period,0.3)
VIEWS_COMPARE_STATUS_liberty_within = 0
VIEWS_COMPARE_COUNT_liberty_within = 0
VIEWS_COMPARE_EXPECT_liberty_within = ^VIEWS SAME: no difference$$
VIEWS_COMPARE_DAMAGE_liberty_period = $(call VIEWS_COMPARE_DAMAGE_period,10)
VIEWS_COMPARE_STATUS_liberty_period = 1
VIEWS_COMPARE_COUNT_liberty_period = 1
VIEWS_COMPARE_EXPECT_liberty_period = ^difference: $(VIEWS_DESIGN)_ss.lib: arc core_clk minimum_period from core_clk: rise_constraint: 1 of 1 points beyond tolerance, largest \+10.00 ps

VIEWS_COMPARE_DAMAGE_liberty_pin = awk '/^    pin\("tapa_ready"\)/ { skip = 1 } !skip { print } skip && /^    }$$/ { skip = 0 }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift_ff.lib > $$dir/lib.new && mv -f $$dir/lib.new $$dir/$(VIEWS_DESIGN)_shift_ff.lib
VIEWS_COMPARE_STATUS_liberty_pin = 1
VIEWS_COMPARE_COUNT_liberty_pin = 1
VIEWS_COMPARE_EXPECT_liberty_pin = ^difference: $(VIEWS_DESIGN)_shift_ff.lib: pin tapa_ready only in base$$

VIEWS_COMPARE_DAMAGE_liberty_missing = rm -f $$dir/$(VIEWS_DESIGN)_shift_tt.lib
VIEWS_COMPARE_STATUS_liberty_missing = 1
VIEWS_COMPARE_COUNT_liberty_missing = 1
VIEWS_COMPARE_EXPECT_liberty_missing = ^difference: $(VIEWS_DESIGN)_shift_tt.lib: only in base$$

VIEWS_COMPARE_DAMAGE_netlist_port = sed '0,/^ input tapa_valid;$$/s// output tapa_valid;/' $(VIEWS_DIR)/$(VIEWS_DESIGN).v > $$dir/v.new \
  && mv -f $$dir/v.new $$dir/$(VIEWS_DESIGN).v
VIEWS_COMPARE_STATUS_netlist_port = 1
VIEWS_COMPARE_COUNT_netlist_port = 2
VIEWS_COMPARE_EXPECT_netlist_port = ^difference: $(VIEWS_DESIGN).v: port tapa_valid: input in base, output in new$$

VIEWS_COMPARE_DAMAGE_sdc_content = rm -f $$dir/$(VIEWS_DESIGN)_func.sdc && { cat $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc; \
  echo 'set_load 10 [get_ports tapa_ready]'; } > $$dir/$(VIEWS_DESIGN)_func.sdc
VIEWS_COMPARE_STATUS_sdc_content = 1
VIEWS_COMPARE_COUNT_sdc_content = 1
VIEWS_COMPARE_EXPECT_sdc_content = ^difference: $(VIEWS_DESIGN)_func.sdc: content differs

views-compare-selftest:
	@for file in $(VIEWS_DESIGN).lef $(VIEWS_DESIGN).v $(VIEWS_DESIGN)_ss.lib $(VIEWS_DESIGN)_tt.lib \
	  $(VIEWS_DESIGN)_shift_ff.lib $(VIEWS_DESIGN)_shift_tt.lib $(VIEWS_DESIGN)_func.sdc; do test -s $(VIEWS_DIR)/$$file \
	  || { echo "VIEWS COMPARE SELFTEST FAIL: $(VIEWS_DIR)/$$file is missing, run make views first"; exit 2; }; done
	@$(foreach name,$(VIEWS_COMPARE_CASES),$(call views_compare_case,$(name)))
	@echo "VIEWS COMPARE SELFTEST PASS: a whole copy and a figure within tolerance found the same; a moved pin shape, a missing obstruction, a changed table figure and minimum period, a missing pin and view, a turned port and a changed SDC reported"

# $(call views_compare_case,CASE)
define views_compare_case
dir=$(VIEWS_COMPARE_SELFTEST)/$(1)/views; rm -rf $(VIEWS_COMPARE_SELFTEST)/$(1); mkdir -p $$dir; \
cp -l $(VIEWS_DIR)/* $$dir/; $(VIEWS_COMPARE_DAMAGE_$(1)) || { echo "VIEWS COMPARE SELFTEST FAIL: $(1) could not be made"; exit 2; }; \
log=$(VIEWS_COMPARE_SELFTEST)/$(1)/compare.txt; $(VIEWS_COMPARE) $(VIEWS_DIR) $$dir > $$log 2>&1; status=$$?; \
count=$$(grep -c '^difference' $$log); \
if test $$status -eq $(VIEWS_COMPARE_STATUS_$(1)) && test $$count -eq $(VIEWS_COMPARE_COUNT_$(1)) && grep -qE '$(VIEWS_COMPARE_EXPECT_$(1))' $$log; then \
  echo "views compare selftest: $(1): status $$status, $$(grep -E '$(VIEWS_COMPARE_EXPECT_$(1))' $$log | head -n 1)"; \
else \
  echo "VIEWS COMPARE SELFTEST FAIL: $(1) gave status $$status and $$count differences, not $(VIEWS_COMPARE_STATUS_$(1)) and $(VIEWS_COMPARE_COUNT_$(1)) with the line '$(VIEWS_COMPARE_EXPECT_$(1))'"; \
  grep -E '^(difference|VIEWS)' $$log | head -n 5; exit 1; \
fi;
endef

# SUMMARY FOR THE INTEGRATION NOTES
# The comparison above by port group, arc and view, with what the two sets
# of views were made from (VIEWS_SUMMARY_SOURCE).
VIEWS_SUMMARY_DOC = doc/views$(LEVEL_DOC_SUFFIX).rst
VIEWS_SUMMARY_BASE ?= the base views
VIEWS_SUMMARY_SOURCE ?= $(LEVEL)'s views against $(VIEWS_SUMMARY_BASE)

.PHONY: views-summary

views-summary:
	@test -s $(VIEWS_COMPARE_OUT) || { echo "VIEWS SUMMARY ERROR: no comparison in $(VIEWS_COMPARE_OUT); run make views-compare"; exit 2; }
	python3 scripts/views_summary.py $(VIEWS_COMPARE_OUT) $(VIEWS_DESIGN) "Views of $(LEVEL) against $(VIEWS_SUMMARY_BASE)" \
	  "$(VIEWS_SUMMARY_SOURCE)" $(VIEWS_SUMMARY_DOC)
