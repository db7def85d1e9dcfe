# CONTENT STAMPS
# A fresh checkout gives every source a new date, so a rule that should rerun
# only when its inputs change depends on a stamp of their content:
#
#   $(eval $(call content_stamp,NAME,FILES,COMMAND))
#   TARGET: $(call stamp_file,NAME)
#
# The stamp holds the hash of each file and of what COMMAND prints (a tool
# version, say), and is rewritten only when one of them changes. Make checks
# it on every call and rereads its date afterwards, so the rules behind it
# rerun on a change of content alone. FILES are also its prerequisites, so
# an input that another rule makes is made first. A file that cannot be read,
# or a COMMAND that fails, stops the rule.
STAMP_DIR = $(abspath $(BUILD))/stamps

stamp_file = $(STAMP_DIR)/$(1).sha256

define content_stamp
$(call stamp_file,$(1)): $(2) stamp-check
	@mkdir -p $(STAMP_DIR)
	@set -o pipefail; { sha256sum $(2) && { $(or $(3),true); } | sha256sum | sed 's/-$$$$/command/'; } > $$@.new \
	  || { rm -f $$@.new; echo "stamp: $(1) cannot be made"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

.PHONY: stamp-check
