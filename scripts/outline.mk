# PIN AND OUTLINE VIEW
# The speed grade keeps the die, rows and pins of run 014, whose view is
# written from whitethroat_eco1's final.def as make builds it at the head.
OUTLINE_LEVEL = whitethroat_eco1
OUTLINE_VIEW = speed/outline.def
OUTLINE_MACROS = 38
OUTLINE_LAYOUT ?= $(BUILD_ROOT)/$(OUTLINE_LEVEL)/flow/final.def
OUTLINE_DIR = $(BUILD)/checks/outline

outline_write = python3 scripts/outline_view.py $(1) $(2) --level $(OUTLINE_LEVEL) --macros $(OUTLINE_MACROS)

.PHONY: outline-view check-outline check-outline-selftest

outline-view:
	$(MAKE) --no-print-directory LEVEL=$(OUTLINE_LEVEL) final
	$(call outline_write,$(OUTLINE_LAYOUT),$(OUTLINE_VIEW))

# The committed view must be the one that the rebuilt layout gives.
outline_compare = $(call outline_write,$(1),$(OUTLINE_DIR)/$(2).def) > $(OUTLINE_DIR)/$(2).log 2>&1 \
  || { cat $(OUTLINE_DIR)/$(2).log; echo "OUTLINE ERROR: no view written from $(1)"; exit 2; }; \
  if cmp -s $(OUTLINE_DIR)/$(2).def $(OUTLINE_VIEW); then \
    echo "OUTLINE PASS: $(OUTLINE_VIEW) is the view of $(1)"; \
  else \
    echo "OUTLINE FAIL: $(OUTLINE_VIEW) differs from the view of $(1)"; false; \
  fi

check-outline:
	@test -f $(OUTLINE_LAYOUT) || { echo "OUTLINE ERROR: no layout $(OUTLINE_LAYOUT)"; exit 2; }
	@mkdir -p $(OUTLINE_DIR)
	@$(call outline_compare,$(OUTLINE_LAYOUT),rebuilt)

# A copy of the layout with the first signal pin 4.2 um further east must fail.
check-outline-selftest:
	@test -f $(OUTLINE_LAYOUT) || { echo "OUTLINE ERROR: no layout $(OUTLINE_LAYOUT)"; exit 2; }
	@mkdir -p $(OUTLINE_DIR)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(\n    - (?!VDD|VSS)\S+ \+ NET [^\n]*\n(?:      [^\n]*\n)*?        \+ (?:PLACED|FIXED) \( )(-?\d+)", \
	    lambda match: match.group(1) + str(int(match.group(2)) + 4200), text, count=1); \
	  sys.exit("no pin moved") if moved == text else open(sys.argv[2], "w").write(moved)' \
	  $(OUTLINE_LAYOUT) $(OUTLINE_DIR)/moved_pin_layout.def
	@if ( $(call outline_compare,$(OUTLINE_DIR)/moved_pin_layout.def,moved_pin) ) > $(OUTLINE_DIR)/selftest.log 2>&1; then \
	  cat $(OUTLINE_DIR)/selftest.log; echo "OUTLINE SELFTEST FAIL: a layout with one pin moved gave the committed view"; exit 1; \
	elif grep -q '^OUTLINE FAIL' $(OUTLINE_DIR)/selftest.log; then \
	  cat $(OUTLINE_DIR)/selftest.log; echo "OUTLINE SELFTEST PASS: a layout with one pin moved by 4.2 um fails"; \
	else \
	  cat $(OUTLINE_DIR)/selftest.log; echo "OUTLINE SELFTEST FAIL: the check did not run"; exit 1; \
	fi
