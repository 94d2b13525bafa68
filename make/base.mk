# Sources of every outline: the release sources with the patches that every
# outline carries, applied to a copy, since the release sources are locked

BASE_SRC := build/lht/src
BASE_STAMP := build/lht/stamps/eco-patches
BASE_PATCHES := $(sort $(wildcard eco/base/*.patch))
BASE_INPUTS := $(BASE_PATCHES) $(wildcard rtl/* tb/*) doc/interface.rst design.json

# RTL of the copy, read once the patches are applied
base-rtl = $(call design-rtl,$(BASE_SRC))

.PHONY: base-src

base-src: $(BASE_SRC)/.applied

$(BASE_STAMP): $(BASE_INPUTS) make/base.mk FORCE
	$(call update-stamp,$(BASE_PATCHES))

# Copy the release sources and apply every patch in name order, with no fuzz
$(BASE_SRC)/.applied: $(BASE_STAMP)
	@echo "base: copying the release sources to $(BASE_SRC)"
	@rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)/doc
	@cp -r rtl tb $(BASE_SRC)/
	@cp doc/interface.rst $(BASE_SRC)/doc/
	@cp design.json $(BASE_SRC)/
	$(call apply-patches,$(BASE_SRC),$(BASE_PATCHES),base)
