# PIN AND OUTLINE VIEWS
# Each level keeps the die, rows and pins of its released layout, from the
# view in outline/. The view is written from a routed DEF of that layout:
#   make outline-view OUTLINE_LEVEL=whitethroat_i2 OUTLINE_LAYOUT=final.def
OUTLINE_LEVEL ?= $(LEVEL)
OUTLINE_VIEW ?= outline/$(OUTLINE_LEVEL).def
OUTLINE_MACROS ?= $(LEVEL_MACROS)

.PHONY: outline-view

outline-view:
	@test -n "$(OUTLINE_LAYOUT)" || { echo "OUTLINE ERROR: give OUTLINE_LAYOUT, the routed DEF of the released layout"; exit 2; }
	python3 scripts/outline_view.py $(OUTLINE_LAYOUT) $(OUTLINE_VIEW) --level $(OUTLINE_LEVEL) --macros $(OUTLINE_MACROS)
