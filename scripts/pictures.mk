# UNIT PICTURE
# The newest layout with every macro and standard cell in the colour of its
# unit, as doc/layout_units.png. UNIT_PICTURE_CAPTION names the run.
UNIT_PICTURE_DEF = $(firstword $(wildcard $(BUILD)/flow/final.def $(BUILD)/flow/route.def $(BUILD)/flow/cts.def $(BUILD)/flow/place.def))
UNIT_PICTURE_PNG ?= doc/layout_units$(LEVEL_DOC_SUFFIX).png
UNIT_PICTURE_CAPTION ?= $(notdir $(UNIT_PICTURE_DEF))

.PHONY: unit-picture

unit-picture:
	@test -n "$(UNIT_PICTURE_DEF)" || { echo "UNIT PICTURE ERROR: no placed DEF in $(BUILD)/flow"; exit 2; }
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/unit_picture.py -rd def_path=$(abspath $(UNIT_PICTURE_DEF)) \
	  -rd png_path=$(abspath $(UNIT_PICTURE_PNG)) -rd caption="$(UNIT_PICTURE_CAPTION)"
