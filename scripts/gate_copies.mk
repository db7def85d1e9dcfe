# GATE COPIES IN THE EQUIVALENCE NETLIST
# The script that takes the layout's clock gate copies back onto their gates
# must refuse a copy whose enable comes from another net. A copy in the
# routed netlist of the last equivalence run, before the copies are taken
# back, gets another gate's enable.
GATE_COPIES_DIR = $(BUILD)/checks/gate_copies
GATE_COPIES_NETLIST = $(BUILD)/equiv/route/with_copies.v

.PHONY: gate-copies-selftest

gate-copies-selftest:
	@test -s $(GATE_COPIES_NETLIST) || { echo "GATE COPIES SELFTEST ERROR: no $(GATE_COPIES_NETLIST), run make equiv first"; exit 2; }
	mkdir -p $(GATE_COPIES_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  copy = re.search(r"ICG\w+\s+\\\S+_copy_\d+\s*\(\.ENA\(([^()]*)\)", text); \
	  other = [net for net in re.findall(r"ICG\w+\s+\\\S+\s*\(\.ENA\(([^()]*)\)", text) if net != copy.group(1)][0]; \
	  open(sys.argv[2], "w").write(text[:copy.start(1)] + other + text[copy.end(1):])' \
	  $(GATE_COPIES_NETLIST) $(GATE_COPIES_DIR)/damaged.v
	@if python3 scripts/merge_gate_copies.py $(GATE_COPIES_DIR)/damaged.v $(GATE_COPIES_DIR)/merged.v \
	  > $(GATE_COPIES_DIR)/selftest.log 2>&1; then \
	  echo "GATE COPIES SELFTEST FAIL: a copy with another gate's enable was taken back"; exit 1; \
	else \
	  tail -n 1 $(GATE_COPIES_DIR)/selftest.log; \
	  echo "GATE COPIES SELFTEST PASS: a copy with another gate's enable stops the script"; \
	fi
