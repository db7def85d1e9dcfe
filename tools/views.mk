# HAND-OFF VIEWS
# laypnr writes the abstract, the timing views and the standalone SDCs from
# the final database (scripts/views_write.tcl) and reads each view back in a
# session of its own (scripts/views_read.tcl). The GDS, the netlist and the
# extraction are the flow's own files, copied under the design's name.
# The speed grade keeps the block's cell name (whitethroat_1500 holds the
# cell whitethroat), so the views and the cell take LEVEL_TOP, and only the
# results folder takes the level's own name.
VIEWS_DESIGN = $(LEVEL_TOP)
VIEWS_DIR = $(abspath $(BUILD))/views
VIEWS_WORK = $(abspath $(BUILD))/views_work
VIEWS_FLOW = $(abspath $(BUILD))/flow
VIEWS_DATABASE = $(VIEWS_FLOW)/results/asap7/$(LEVEL)/base/6_final.odb
VIEWS_SHELL = env VIEWS_DESIGN=$(VIEWS_DESIGN) $(or $(LAYPNR),laypnr) -exit -no_splash -threads $(THREADS)
VIEWS_CHECK = $(or $(PYTHON_EXE),python3) scripts/views_check.py --design $(VIEWS_DESIGN)
VIEWS_CORNERS = slow:ss typical:tt fast:ff
VIEWS_MODES = func shift

# Timing views of each mode as MODE:STEM, where the stem names the files and
# the libraries ahead of the corner tag. The functional views carry no mode in
# their names (whitethroat_ss.lib), as in the earlier releases, and the shift
# views stand beside them (whitethroat_shift_ss.lib).
VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(mode):$(VIEWS_DESIGN)$(if $(filter func,$(mode)),,_$(mode)))
VIEWS_FILES = $(VIEWS_DESIGN).gds $(VIEWS_DESIGN).lef $(VIEWS_DESIGN).v \
  $(foreach tag,ss tt ff,$(VIEWS_DESIGN)_$(tag).spef $(foreach timing,$(VIEWS_TIMING),$(lastword $(subst :, ,$(timing)))_$(tag).lib)) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DESIGN)_$(mode).sdc)

# A view's port figures may differ from the block's by this much (ps). The
# spread seen was up to 1 ps, from table interpolation at the 10 fF load.
# A view that misses the parent's cell derate is 15 to 25 ps off, and one
# with another corner's timing far more.
VIEWS_TOLERANCE = 3

.PHONY: views views-write views-check views-selftest

views: views-write
	@$(call views_check,$(VIEWS_DIR),$(VIEWS_WORK)/check)

# Runs one session of scripts/views_write.tcl with the settings given:
# $(call views_write_run,LOG,SETTINGS)
define views_write_run
$(2) VIEWS_DATABASE=$(VIEWS_DATABASE) $(VIEWS_SHELL) scripts/views_write.tcl > $(1) 2>&1 \
  || { tail -n 20 $(1); echo "VIEWS FAIL: $(1)"; exit 2; }; grep '^views:' $(1)
endef

views-write:
	@for file in $(VIEWS_DATABASE) $(VIEWS_FLOW)/final.gds $(VIEWS_FLOW)/final.v \
	  $(foreach corner,slow typical fast,$(VIEWS_FLOW)/final_$(corner).spef); do \
	  test -s $$file || { echo "VIEWS FAIL: $$file is missing"; exit 2; }; done
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)/write
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/write/constraints
	cp $(VIEWS_FLOW)/final.gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	cp $(VIEWS_FLOW)/final.v $(VIEWS_DIR)/$(VIEWS_DESIGN).v
	for entry in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_FLOW)/final_$${entry%%:*}.spef $(VIEWS_DIR)/$(VIEWS_DESIGN)_$${entry##*:}.spef; done
	@# The timing views are written from the constraints without their
	@# driving cells, which write_timing_model would count into every arc.
	cp constraints/*.sdc $(VIEWS_WORK)/write/constraints/
	@grep -q '^set_driving_cell' $(VIEWS_WORK)/write/constraints/*.sdc \
	  || { echo "VIEWS FAIL: no set_driving_cell line found in constraints/"; exit 2; }
	sed -i '/^set_driving_cell/d' $(VIEWS_WORK)/write/constraints/*.sdc
	! grep -n 'set_driving_cell' $(VIEWS_WORK)/write/constraints/*.sdc
	@$(call views_write_run,$(VIEWS_WORK)/write/lef.log,VIEWS_PART=lef VIEWS_OUT=$(VIEWS_DIR)/$(VIEWS_DESIGN).lef)
	@for mode in $(VIEWS_MODES); do \
	  $(call views_write_run,$(VIEWS_WORK)/write/sdc_$$mode.log,VIEWS_PART=sdc \
	    VIEWS_SDC=$(CURDIR)/constraints/$$mode.sdc VIEWS_SPEF_DIR=$(VIEWS_DIR) \
	    VIEWS_OUT=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$$mode.sdc VIEWS_REPORT=$(VIEWS_WORK)/write/slack_$$mode.txt); done
	@for timing in $(VIEWS_TIMING); do mode=$${timing%%:*}; stem=$${timing##*:}; \
	  for entry in $(VIEWS_CORNERS); do corner=$${entry%%:*}; tag=$${entry##*:}; \
	    $(call views_write_run,$(VIEWS_WORK)/write/liberty_$${mode}_$$tag.log,VIEWS_PART=liberty CHECK_CORNER=$$corner \
	      VIEWS_SDC=$(VIEWS_WORK)/write/constraints/$$mode.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN)_$$tag.spef \
	      VIEWS_LIBRARY=$${stem}_$$tag VIEWS_OUT=$(VIEWS_DIR)/$${stem}_$$tag.lib \
	      VIEWS_REPORT=$(VIEWS_WORK)/write/block_$${mode}_$$tag.json); done; done

views-check:
	@$(call views_check,$(VIEWS_DIR),$(VIEWS_WORK)/check)

# READ-BACK
# Each view of FOLDER is read in a session of its own, with logs in WORK.
# Every step runs, and the list of those that failed ends the check:
# $(call views_check,FOLDER,WORK)
define views_check
rm -rf $(2); mkdir -p $(2); failed=""; \
for file in $(VIEWS_FILES); do \
  test -s $(1)/$$file || { echo "views: $(1)/$$file is missing"; failed="$$failed $$file"; }; done; \
$(VIEWS_CHECK) gds $(1)/$(VIEWS_DESIGN).gds $(1)/$(VIEWS_DESIGN).lef $(1)/$(VIEWS_DESIGN).v \
  > $(2)/gds.log 2>&1 || failed="$$failed gds"; grep -E '^views|^VIEWS' $(2)/gds.log; \
VIEWS_PART=lef VIEWS_LEF=$(1)/$(VIEWS_DESIGN).lef VIEWS_NETLIST=$(1)/$(VIEWS_DESIGN).v \
  $(VIEWS_SHELL) scripts/views_read.tcl > $(2)/lef.log 2>&1 || failed="$$failed lef"; \
grep -E '^views|^VIEWS|^Error' $(2)/lef.log; \
for mode in $(VIEWS_MODES); do \
  sdc=$(1)/$(VIEWS_DESIGN)_$$mode.sdc; log=$(2)/sdc_$$mode.log; \
  $(VIEWS_CHECK) sdc $$sdc || failed="$$failed sdc-text-$$mode"; \
  VIEWS_PART=sdc VIEWS_SDC=$$sdc VIEWS_NETLIST=$(1)/$(VIEWS_DESIGN).v VIEWS_SPEF_DIR=$(1) \
    VIEWS_SLACKS=$(VIEWS_WORK)/write/slack_$$mode.txt \
    $(VIEWS_SHELL) scripts/views_read.tcl > $$log 2>&1 || failed="$$failed sdc-$$mode"; \
  grep -E '^views|^VIEWS|^Error' $$log; \
  if grep -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*(not found|no match)|^\[ERROR' $$log; then \
    echo "views: $$sdc names objects that the netlist lacks"; failed="$$failed sdc-names-$$mode"; fi; \
  if grep -E '^\[WARNING STA-[0-9]+\] [^ ]+\.spef: ' $$log | sort -u | head -n 5 | grep .; then \
    echo "views: the extraction and the netlist differ"; failed="$$failed spef-$$mode"; fi; \
done; \
for timing in $(VIEWS_TIMING); do mode=$${timing%%:*}; stem=$${timing##*:}; \
  for entry in $(VIEWS_CORNERS); do corner=$${entry%%:*}; tag=$${entry##*:}; \
    block=$(VIEWS_WORK)/write/block_$${mode}_$$tag.json; parent=$(2)/parent_$${mode}_$$tag; \
    log=$(2)/liberty_$${mode}_$$tag.log; \
    $(VIEWS_CHECK) parent $(1)/$(VIEWS_DESIGN).v $$block $(1)/$(VIEWS_DESIGN)_$$mode.sdc \
      $(2)/parent.v $$parent.sdc || failed="$$failed parent-$$mode-$$tag"; \
    VIEWS_PART=liberty VIEWS_LIBERTY=$(1)/$${stem}_$$tag.lib VIEWS_LIBRARY=$${stem}_$$tag \
      VIEWS_PARENT=$(2)/parent.v VIEWS_PARENT_SDC=$$parent.sdc VIEWS_REPORT=$$parent.json \
      $(VIEWS_SHELL) scripts/views_read.tcl > $$log 2>&1 || failed="$$failed liberty-$$mode-$$tag"; \
    grep -E '^views|^VIEWS|^Error' $$log; \
    $(VIEWS_CHECK) compare $$corner $$block $$parent.json --mode $$mode \
      --tolerance $(VIEWS_TOLERANCE) || failed="$$failed figures-$$mode-$$tag"; \
  done; \
done; \
if test -z "$$failed"; then echo "VIEWS CHECK PASS: $(1)"; else echo "VIEWS CHECK FAIL:$$failed"; exit 1; fi
endef

# SELFTEST
# Each case damages one file of a copy of the views, and the read-back of
# that copy must fail with the line given. Files left whole are hard links.
VIEWS_SELFTEST = $(VIEWS_WORK)/selftest
VIEWS_SELFTEST_CASES = lef_pin liberty_pin corner sdc_name sdc_source spef_net missing \
  shift_timing shift_corner shift_missing library_name

VIEWS_DAMAGE_lef_pin = awk '/^  PIN evt_tvalid$$/ { skip = 1 } !skip { print } /^  END evt_tvalid$$/ { skip = 0 }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN).lef > $$dir/lef.new && mv -f $$dir/lef.new $$dir/$(VIEWS_DESIGN).lef
VIEWS_EXPECT_lef_pin = ^views: ports_without_pin 1 evt_tvalid +fail$$

VIEWS_DAMAGE_liberty_pin = awk '/^    pin\("tapa_ready"\)/ { skip = 1 } !skip { print } skip && /^    }$$/ { skip = 0 }' \
  $(VIEWS_DIR)/$(VIEWS_DESIGN)_tt.lib > $$dir/lib.new && mv -f $$dir/lib.new $$dir/$(VIEWS_DESIGN)_tt.lib
VIEWS_EXPECT_liberty_pin = ^views: ports_without_pin 1 tapa_ready +fail$$

VIEWS_DAMAGE_corner = rm -f $$dir/$(VIEWS_DESIGN)_ff.lib && cp $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.lib $$dir/$(VIEWS_DESIGN)_ff.lib
VIEWS_EXPECT_corner = ^VIEWS FAIL: liberty func fast$$

VIEWS_DAMAGE_sdc_name = sed '0,/get_cells {u_/s//get_cells {missing_u_/' $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc > $$dir/sdc.new \
  && mv -f $$dir/sdc.new $$dir/$(VIEWS_DESIGN)_func.sdc
VIEWS_EXPECT_sdc_name = names objects that the netlist lacks$$

VIEWS_DAMAGE_sdc_source = rm -f $$dir/$(VIEWS_DESIGN)_shift.sdc && { cat $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc; \
  echo 'source /opt/signoff/sdc.tcl'; } > $$dir/$(VIEWS_DESIGN)_shift.sdc
VIEWS_EXPECT_sdc_source = ^views: sdc text .*: line [0-9]+ sources a file$$

VIEWS_DAMAGE_spef_net = sed '0,/ scan_out_0_port$$/s// scan_out_0_renamed/' $(VIEWS_DIR)/$(VIEWS_DESIGN)_ss.spef > $$dir/spef.new \
  && mv -f $$dir/spef.new $$dir/$(VIEWS_DESIGN)_ss.spef
VIEWS_EXPECT_spef_net = ^views: the extraction and the netlist differ$$

VIEWS_DAMAGE_missing = rm -f $$dir/$(VIEWS_DESIGN)_tt.spef
VIEWS_EXPECT_missing = ^views: .*/$(VIEWS_DESIGN)_tt.spef is missing$$

# The functional TT view under the shift view's file and library name, so
# that only its timing is wrong.
VIEWS_DAMAGE_shift_timing = rm -f $$dir/$(VIEWS_DESIGN)_shift_tt.lib \
  && sed 's/^library ($(VIEWS_DESIGN)_tt)/library ($(VIEWS_DESIGN)_shift_tt)/' $(VIEWS_DIR)/$(VIEWS_DESIGN)_tt.lib \
  > $$dir/$(VIEWS_DESIGN)_shift_tt.lib && grep -q '^library ($(VIEWS_DESIGN)_shift_tt)' $$dir/$(VIEWS_DESIGN)_shift_tt.lib
VIEWS_EXPECT_shift_timing = ^VIEWS FAIL: liberty shift typical$$

# The shift SS view under the shift FF view's file and library name.
VIEWS_DAMAGE_shift_corner = rm -f $$dir/$(VIEWS_DESIGN)_shift_ff.lib \
  && sed 's/^library ($(VIEWS_DESIGN)_shift_ss)/library ($(VIEWS_DESIGN)_shift_ff)/' $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift_ss.lib \
  > $$dir/$(VIEWS_DESIGN)_shift_ff.lib && grep -q '^library ($(VIEWS_DESIGN)_shift_ff)' $$dir/$(VIEWS_DESIGN)_shift_ff.lib
VIEWS_EXPECT_shift_corner = ^views: liberty shift fast: (setup|hold) of scan_in\[[0-9]+\]: view

VIEWS_DAMAGE_shift_missing = rm -f $$dir/$(VIEWS_DESIGN)_shift_ff.lib
VIEWS_EXPECT_shift_missing = ^views: .*/$(VIEWS_DESIGN)_shift_ff.lib is missing$$

# The shift SS view under the functional library's name, which a parent
# could not load beside the functional view.
VIEWS_DAMAGE_library_name = rm -f $$dir/$(VIEWS_DESIGN)_shift_ss.lib \
  && sed 's/^library ($(VIEWS_DESIGN)_shift_ss)/library ($(VIEWS_DESIGN)_ss)/' $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift_ss.lib \
  > $$dir/$(VIEWS_DESIGN)_shift_ss.lib && grep -q '^library ($(VIEWS_DESIGN)_ss)' $$dir/$(VIEWS_DESIGN)_shift_ss.lib
VIEWS_EXPECT_library_name = ^views: liberty_library $(VIEWS_DESIGN)_ss fail$$

views-selftest:
	@for file in $(VIEWS_FILES); do test -s $(VIEWS_DIR)/$$file \
	  || { echo "VIEWS SELFTEST FAIL: $(VIEWS_DIR)/$$file is missing, run make views first"; exit 2; }; done
	@$(foreach name,$(VIEWS_SELFTEST_CASES),$(call views_selftest_case,$(name)))
	@echo "VIEWS SELFTEST PASS: a LEF and a Liberty view without a pin, a fast view with slow timing, an SDC name that matches nothing, an SDC that sources a file, an extraction net renamed, a missing extraction, a shift view with functional timing, a fast shift view with slow timing, a missing shift view and a shift view under the functional library name fail"

# $(call views_selftest_case,CASE)
define views_selftest_case
dir=$(VIEWS_SELFTEST)/$(1)/views; rm -rf $(VIEWS_SELFTEST)/$(1); mkdir -p $$dir; \
cp -l $(VIEWS_DIR)/* $$dir/; $(VIEWS_DAMAGE_$(1)) || { echo "VIEWS SELFTEST FAIL: $(1) could not be made"; exit 2; }; \
( $(call views_check,$$dir,$(VIEWS_SELFTEST)/$(1)/check) ) > $(VIEWS_SELFTEST)/$(1)/check.log 2>&1; status=$$?; \
if test $$status -eq 1 && grep -qE '$(VIEWS_EXPECT_$(1))' $(VIEWS_SELFTEST)/$(1)/check.log; then \
  echo "views selftest: $(1) caught: $$(grep -E '$(VIEWS_EXPECT_$(1))' $(VIEWS_SELFTEST)/$(1)/check.log | head -n 1)"; \
  echo "  $$(tail -n 1 $(VIEWS_SELFTEST)/$(1)/check.log)"; \
else \
  echo "VIEWS SELFTEST FAIL: $(1) gave status $$status without the line '$(VIEWS_EXPECT_$(1))'"; exit 1; \
fi;
endef
