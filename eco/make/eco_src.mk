# ECO 1 SOURCES
# The frozen RTL, bench and macro models stay as they are, and the ECO's
# changes stand as patches in eco/. They are applied here to a copy of rtl/,
# tb/ and macros/, beside a design JSON for each level whose files point
# into the copy. A patch must apply without fuzz, or no copy is made. The
# file is read once, also where another make file includes it first.
ifndef ECO_SRC_DONE

ECO_SRC ?= $(BUILD_ROOT)/eco1/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_JSONS = design.json $(wildcard designs/*.json)

# At an ECO level the level's own design is already the copy's
ECO_DESIGN = $(if $(ECO_BASE_LEVEL),$(LEVEL_DESIGN),$(ECO_SRC)/$(LEVEL_DESIGN))

# The copy is shared by the levels, and each level's own marker says that it
# is current. A level that finds it current leaves it and its dates alone,
# so that nothing built from it at another level runs again.
ECO_SRC_DONE = $(BUILD)/eco1_src.done
ECO_SRC_INPUTS = $(ECO_PATCHES) $(ECO_JSONS) $(sort $(shell find rtl tb macros -type f)) scripts/eco_src.mk

$(eval $(call content_stamp,eco1_src,$(ECO_SRC_INPUTS),patch --version | head -1))

# The copy is made beside the old one and takes its place only if it
# differs, and a failed patch leaves no half-made copy behind. A copy that
# has gone is made again whatever the marker says.
$(ECO_SRC_DONE): $(call stamp_file,eco1_src) $(if $(wildcard $(ECO_SRC)/patches.sha256),,stamp-check)
	@test -n "$(ECO_PATCHES)" || { echo "ECO SOURCES ERROR: no patches in eco/"; exit 2; }
	new=$(ECO_SRC).new.$$$$; \
	rm -rf $$new && mkdir -p $$new/designs && cp -r rtl tb macros $$new/ && \
	for file in $(abspath $(ECO_PATCHES)); do \
	  echo "applying $$file"; \
	  patch -d $$new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || { rm -rf $$new; exit 1; }; \
	done && \
	for json in $(ECO_JSONS); do \
	  sed -E 's#"(rtl|tb|macros)/#"$(abspath $(ECO_SRC))/\1/#g' $$json > $$new/$$json || { rm -rf $$new; exit 1; }; \
	done && \
	sha256sum $(ECO_PATCHES) > $$new/patches.sha256 && \
	if diff -r -q $(ECO_SRC) $$new > /dev/null 2>&1; then rm -rf $$new; else rm -rf $(ECO_SRC) && mv $$new $(ECO_SRC); fi
	mkdir -p $(dir $@)
	touch $@

$(addprefix $(ECO_SRC)/,$(ECO_JSONS)): $(ECO_SRC_DONE) ;

.PHONY: eco-src

eco-src: $(ECO_SRC_DONE)

endif
