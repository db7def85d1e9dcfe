# ECO 1 NETLIST SPLICE
# At an ECO level the patched RTL is synthesized in the level's own build
# folder, and the splice takes the new and changed registers' cones from
# that netlist into the released level's final netlist. The list of removed
# cells that the sign-off configuration's [frozen] table names is written
# beside the edit file and must equal the committed one.
ifneq ($(ECO_BASE_LEVEL),)

ECO_DIR = $(BUILD)/eco
ECO_EDITS = $(ECO_DIR)/eco_edits.txt
ECO_REGISTERS = eco/registers.txt
ECO_REMOVED = signoff/$(LEVEL).removed.toml
ECO_BASE_NETLIST = $(ECO_BASE_BUILD)/flow/final.v
ECO_PATCHED_NETLIST = $(BUILD)/synth/$(LEVEL_TOP).v

.PHONY: eco-base eco-edits eco-removed

eco-base:
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE_LEVEL) final

$(ECO_EDITS): scripts/eco_splice.py scripts/eco_removed.py $(ECO_REGISTERS) $(ECO_BASE_NETLIST) $(ECO_PATCHED_NETLIST)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_splice.py $(ECO_BASE_NETLIST) $(ECO_PATCHED_NETLIST) $(ECO_REGISTERS) $@.new \
	  --top $(LEVEL_TOP) --prefix "$(ECO_REGISTER_PREFIX)" --summary $(ECO_DIR)/splice.txt
	python3 scripts/eco_removed.py $(LEVEL) $@.new $(ECO_DIR)/removed.toml
	@cmp -s $(ECO_DIR)/removed.toml $(ECO_REMOVED) \
	  || { echo "ECO SPLICE FAIL: the cells removed differ from $(ECO_REMOVED); make eco-removed writes it again"; exit 1; }
	mv -f $@.new $@

eco-edits: $(ECO_EDITS)

eco-removed:
	test -f $(ECO_DIR)/removed.toml || { echo "ECO SPLICE ERROR: no $(ECO_DIR)/removed.toml; run make eco-edits"; exit 2; }
	cp $(ECO_DIR)/removed.toml $(ECO_REMOVED)

endif
