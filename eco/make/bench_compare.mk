# BENCH LINES
# At each level the bench must print, run for run, every line that the bench
# of release 1.2 printed there, in the same order, and may only add lines of
# its own. Those lines are recorded in tests/cases/bench_1_2/LEVEL by
# bench-lines, from a copy of that commit. The ECO bench (eco/tb.patch on
# the copy of scripts/eco_src.mk) is held to the base bench's lines of the
# same level by the same rule. Both benches run through the sign-off
# command, each again only when its sources change in content.

# The rules below name the ECO copy, so its file is read first
include scripts/eco_src.mk

BENCH_LINES_COMMIT = 67e50422842658adad574faf5640dfb2c68a76c3
BENCH_LINES_CASES = tests/cases/bench_1_2/$(LEVEL)
BENCH_LINES_DIR = $(BUILD)/bench_lines
BENCH_COMPARE_OUT = $(BUILD)/signoff/bench_compare
BENCH_COMPARE_ECO_OUT = $(BUILD)/signoff/bench_compare_eco
BENCH_COMPARE_SELFTEST_DIR = $(BUILD)/checks/bench_compare
BENCH_COMPARE_ECO_SELFTEST_DIR = $(BUILD)/checks/bench_compare_eco

# The released levels; an ECO level has no bench of its own to compare
BENCH_COMPARE_LEVELS = $(patsubst levels/%.mk,%,$(shell grep -L '^ECO_BASE_LEVEL' $(LEVELS:%=levels/%.mk)))

# The ECO bench runs under the level's ECO configuration.
ECO_BENCH_CONFIG = signoff/$(LEVEL)_eco1.toml

.PHONY: bench-lines bench-compare bench-compare-level bench-compare-eco bench-compare-eco-level
.PHONY: bench-compare-selftest bench-compare-eco-selftest

bench-lines:
	rm -rf $(BENCH_LINES_DIR)
	mkdir -p $(BENCH_LINES_DIR)/tree
	git archive $(BENCH_LINES_COMMIT) | tar -x -C $(BENCH_LINES_DIR)/tree
	cd $(BENCH_LINES_DIR)/tree && signoff run signoff/$(LEVEL).toml -D build=$(abspath $(BENCH_LINES_DIR))/build \
	  -j $(THREADS) --only design,bench --out $(abspath $(BENCH_LINES_DIR))/signoff
	python3 scripts/bench_lines.py record $(BENCH_LINES_DIR)/signoff/bench $(BENCH_LINES_CASES) \
	  --commit $(BENCH_LINES_COMMIT) --level $(LEVEL)

# BENCH RUNS
# A bench that does not pass ends the comparison here, so its logs stand
# as no reference.
$(eval $(call content_stamp,bench_base,$(CONFIG) $(LEVEL_DESIGN) $(sort $(shell find rtl tb macros -type f)),signoff --version))

$(BENCH_COMPARE_OUT).done: $(call stamp_file,bench_base)
	rm -f $@
	$(SIGNOFF) --only lock,design,bench --out $(BENCH_COMPARE_OUT) \
	  || { echo "BENCH LINES FAIL: the $(LEVEL) bench did not pass, see $(BENCH_COMPARE_OUT)"; exit 1; }
	touch $@

$(BENCH_COMPARE_ECO_OUT).done: $(ECO_SRC_DONE) $(ECO_BENCH_CONFIG) $(call stamp_file,bench_base)
	rm -f $@
	signoff run $(ECO_BENCH_CONFIG) -D build=$(BUILD_ROOT)/$(LEVEL)_eco1 -D base=$(BUILD) -D src=$(ECO_SRC) \
	  -j $(THREADS) --only lock,design,bench --out $(BENCH_COMPARE_ECO_OUT) \
	  || { echo "BENCH LINES FAIL: the $(LEVEL) ECO bench did not pass, see $(BENCH_COMPARE_ECO_OUT)"; exit 1; }
	touch $@

# COMPARISONS
# Every released level in turn, each with one PASS or FAIL line per run.
bench-compare:
	@failed=""; \
	for level in $(BENCH_COMPARE_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level bench-compare-level || failed="$$failed $$level"; \
	done; \
	if test -z "$$failed"; then echo "BENCH COMPARE PASS: $(BENCH_COMPARE_LEVELS) against release 1.2"; \
	else echo "BENCH COMPARE FAIL:$$failed"; exit 1; fi

bench-compare-level: $(BENCH_COMPARE_OUT).done
	python3 scripts/bench_lines.py compare $(BENCH_COMPARE_OUT)/bench $(BENCH_LINES_CASES) \
	  --title "$(LEVEL) bench against release 1.2"

bench-compare-eco:
	@failed=""; \
	for level in $(BENCH_COMPARE_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level bench-compare-eco-level || failed="$$failed $$level"; \
	done; \
	if test -z "$$failed"; then echo "BENCH COMPARE ECO PASS: $(BENCH_COMPARE_LEVELS) against the base bench"; \
	else echo "BENCH COMPARE ECO FAIL:$$failed"; exit 1; fi

bench-compare-eco-level: $(BENCH_COMPARE_OUT).done $(BENCH_COMPARE_ECO_OUT).done
	python3 scripts/bench_lines.py compare $(BENCH_COMPARE_ECO_OUT)/bench --base-logs $(BENCH_COMPARE_OUT)/bench \
	  --title "$(LEVEL) ECO bench against the base bench"

# SELF-TESTS
# Each comparison, on copies of its reference with one line changed and
# with two lines swapped (scripts/bench_lines.py selftest), must fail and
# name the damaged run.
bench-compare-selftest: $(BENCH_COMPARE_OUT).done
	python3 scripts/bench_lines.py selftest $(BENCH_COMPARE_OUT)/bench $(BENCH_LINES_CASES) \
	  --title "$(LEVEL) bench against release 1.2" --work $(BENCH_COMPARE_SELFTEST_DIR)

bench-compare-eco-selftest: $(BENCH_COMPARE_OUT).done $(BENCH_COMPARE_ECO_OUT).done
	python3 scripts/bench_lines.py selftest $(BENCH_COMPARE_ECO_OUT)/bench --base-logs $(BENCH_COMPARE_OUT)/bench \
	  --title "$(LEVEL) ECO bench against the base bench" --work $(BENCH_COMPARE_ECO_SELFTEST_DIR)
