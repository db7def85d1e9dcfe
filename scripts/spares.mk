# SPARE CELLS
# The table of spare cell groups for the integration notes, from the layout
# of a level whose flow places spares.
SPARE_CELLS_DOC = doc/spare_cells$(LEVEL_DOC_SUFFIX).rst

.PHONY: spare-cells-doc

spare-cells-doc:
	test -f $(BUILD)/flow/spare_cells.csv || { echo "SPARE CELLS ERROR: no table in $(BUILD)/flow"; exit 2; }
	python3 scripts/spare_cells.py $(BUILD)/flow/spare_cells.csv $(LEVEL) \
	  "final.def sha256 $$(sha256sum $(BUILD)/flow/final.def | cut -c1-16)" $(SPARE_CELLS_DOC)
