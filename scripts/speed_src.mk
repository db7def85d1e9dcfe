# SPEED GRADE SOURCES
# whitethroat_1500 is built from a copy of rtl/, tb/ and macros/ with the
# grade's own timing patches in speed/ applied. A patch must apply without
# fuzz, or no copy is made. The grade's design JSON points into the copy.
ifndef SPEED_SRC_DONE

SPEED_SRC ?= $(BUILD_ROOT)/speed/src
SPEED_PATCHES = $(sort $(wildcard speed/*.patch))
SPEED_DESIGN = speed/design.json

SPEED_SRC_DONE = $(BUILD)/speed_src.done
SPEED_SRC_INPUTS = $(SPEED_PATCHES) $(SPEED_DESIGN) $(sort $(shell find rtl tb macros -type f)) scripts/speed_src.mk

$(eval $(call content_stamp,speed_src,$(SPEED_SRC_INPUTS),patch --version | head -1))

# A copy of the same content keeps its dates.
$(SPEED_SRC_DONE): $(call stamp_file,speed_src) $(if $(wildcard $(SPEED_SRC)/patches.sha256),,stamp-check)
	@test -n "$(SPEED_PATCHES)" || { echo "SPEED SOURCES ERROR: no patches in speed/"; exit 2; }
	new=$(SPEED_SRC).new.$$$$; \
	rm -rf $$new && mkdir -p $$new && cp -r rtl tb macros $$new/ && \
	for file in $(abspath $(SPEED_PATCHES)); do \
	  echo "applying $$file"; \
	  patch -d $$new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || { rm -rf $$new; exit 1; }; \
	done && \
	sed -E 's#"(rtl|tb|macros)/#"$(abspath $(SPEED_SRC))/\1/#g' $(SPEED_DESIGN) > $$new/design.json || { rm -rf $$new; exit 1; }; \
	sha256sum $(SPEED_PATCHES) > $$new/patches.sha256 && \
	if diff -r -q $(SPEED_SRC) $$new > /dev/null 2>&1; then rm -rf $$new; else rm -rf $(SPEED_SRC) && mv $$new $(SPEED_SRC); fi
	mkdir -p $(dir $@)
	touch $@

$(SPEED_SRC)/design.json: $(SPEED_SRC_DONE) ;

.PHONY: speed-src

speed-src: $(SPEED_SRC_DONE)

endif
