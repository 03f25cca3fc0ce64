# Content stamps
# A stamp is rewritten only when the content or the names of its files
# change, so a rule that depends on it is redone after an edit and never for
# a newer date alone.

ifndef STAMPS_LOADED
STAMPS_LOADED := 1

# $(call content_stamp,PATH,FILES) defines the stamp PATH.sha256 of FILES
define content_stamp
$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) /dev/null > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $$(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:
endif
