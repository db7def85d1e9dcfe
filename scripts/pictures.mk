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

# ECO PICTURE
# An ECO level's final layout against its base's, as doc/layout_eco1.png or
# doc/layout_i2_eco1.png: the cells that the ECO added, the spare cells and
# the places of the base cells that it removed. The caption gives the first
# 16 digits of each final.def's sha256.
ECO_PICTURE_DEF = $(BUILD)/flow/final.def
ECO_PICTURE_BASE_DEF = $(BUILD_ROOT)/$(ECO_BASE_LEVEL)/flow/final.def
ECO_PICTURE_PNG ?= doc/layout$(LEVEL_DOC_SUFFIX).png

.PHONY: eco-picture

eco-picture:
	@test -n "$(ECO_BASE_LEVEL)" || { echo "ECO PICTURE ERROR: level $(LEVEL) has no ECO_BASE_LEVEL, so it is no ECO level"; exit 2; }
	@test -f $(ECO_PICTURE_DEF) || { echo "ECO PICTURE ERROR: no $(ECO_PICTURE_DEF)"; exit 2; }
	@test -f $(ECO_PICTURE_BASE_DEF) || { echo "ECO PICTURE ERROR: no $(ECO_PICTURE_BASE_DEF) of the base level $(ECO_BASE_LEVEL)"; exit 2; }
	eco_sha=$$(sha256sum < $(ECO_PICTURE_DEF) | cut -c1-16) && base_sha=$$(sha256sum < $(ECO_PICTURE_BASE_DEF) | cut -c1-16) && \
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/eco_picture.py -rd def_path=$(abspath $(ECO_PICTURE_DEF)) \
	  -rd base_def_path=$(abspath $(ECO_PICTURE_BASE_DEF)) -rd png_path=$(abspath $(ECO_PICTURE_PNG)) \
	  -rd caption="$(LEVEL) final.def sha256 $$eco_sha, base $(ECO_BASE_LEVEL) final.def sha256 $$base_sha"
