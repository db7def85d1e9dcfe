# BENCH LINES OF RELEASE 1.1
# At its default level and interval count the bench must print, run for run,
# exactly the lines that the bench of release 1.1 printed. Those lines are
# recorded in tests/cases/ from a copy of that commit, and each comparison
# runs the current bench through the sign-off command.
BENCH_LINES_COMMIT = e400f999c40e3c5de99f3c553dad8bc464fe5cdd
BENCH_LINES_CASES = tests/cases/bench_1_1
BENCH_LINES_DIR = $(BUILD)/bench_lines
BENCH_COMPARE_OUT = $(BUILD)/signoff/bench_compare
BENCH_COMPARE_SELFTEST_DIR = $(BUILD)/checks/bench_compare

.PHONY: bench-lines bench-compare bench-compare-selftest

bench-lines:
	rm -rf $(BENCH_LINES_DIR)
	mkdir -p $(BENCH_LINES_DIR)/tree
	git archive $(BENCH_LINES_COMMIT) | tar -x -C $(BENCH_LINES_DIR)/tree
	cd $(BENCH_LINES_DIR)/tree && signoff run signoff/whitethroat.toml -D build=$(abspath $(BENCH_LINES_DIR))/build \
	  -j $(THREADS) --only design,bench --out $(abspath $(BENCH_LINES_DIR))/signoff
	python3 scripts/bench_lines.py record $(BENCH_LINES_DIR)/signoff/bench $(BENCH_LINES_CASES) \
	  --commit $(BENCH_LINES_COMMIT)

bench-compare:
	signoff run signoff/whitethroat.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench --out $(BENCH_COMPARE_OUT)
	python3 scripts/bench_lines.py compare $(BENCH_COMPARE_OUT)/bench $(BENCH_LINES_CASES)

# One recorded line is changed in a copy, and the comparison of the last
# run's logs must then name that run and line. The undamaged copy must pass
# first, so that the damage alone makes the difference.
bench-compare-selftest:
	@test -d $(BENCH_COMPARE_OUT)/bench || { echo "BENCH COMPARE SELFTEST ERROR: no run logs in $(BENCH_COMPARE_OUT)/bench, run make bench-compare first"; exit 2; }
	rm -rf $(BENCH_COMPARE_SELFTEST_DIR)
	mkdir -p $(BENCH_COMPARE_SELFTEST_DIR)
	cp $(BENCH_LINES_CASES)/*.txt $(BENCH_COMPARE_SELFTEST_DIR)/
	python3 scripts/bench_lines.py compare $(BENCH_COMPARE_OUT)/bench $(BENCH_COMPARE_SELFTEST_DIR) \
	  > $(BENCH_COMPARE_SELFTEST_DIR)/undamaged.log
	sed -i 's/^FIGURE tap_rate_mps .*/FIGURE tap_rate_mps 704.99/' $(BENCH_COMPARE_SELFTEST_DIR)/test-workload.txt
	grep -q '^FIGURE tap_rate_mps 704.99$$' $(BENCH_COMPARE_SELFTEST_DIR)/test-workload.txt
	@if python3 scripts/bench_lines.py compare $(BENCH_COMPARE_OUT)/bench $(BENCH_COMPARE_SELFTEST_DIR) \
	  > $(BENCH_COMPARE_SELFTEST_DIR)/damaged.log 2>&1; then \
	  echo "BENCH COMPARE SELFTEST FAIL: a changed line passed"; exit 1; \
	elif grep -A2 '^MISMATCH run test=workload line' $(BENCH_COMPARE_SELFTEST_DIR)/damaged.log; then \
	  echo "BENCH COMPARE SELFTEST PASS: the changed line of the workload run stops the comparison"; \
	else \
	  cat $(BENCH_COMPARE_SELFTEST_DIR)/damaged.log; \
	  echo "BENCH COMPARE SELFTEST FAIL: the comparison failed, but not on the changed line"; exit 1; \
	fi
