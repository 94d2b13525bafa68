# 1 GHz grade

FAST_BUILD := build/lht_fast
FAST_SRC := $(FAST_BUILD)/src
FAST_STAMP := $(FAST_BUILD)/stamps/fast-patches
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))

# RTL of the patched copy, read once the patches are applied
fast-rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(FAST_SRC)/design.json)

.PHONY: fast-src bench-fast

fast-src: $(FAST_SRC)/.applied

# The metal stamp stands for the release sources and the peak and metal patches
$(FAST_STAMP): $(METAL_STAMP) $(FAST_PATCHES) make/fast.mk FORCE
	$(call update-stamp,$(FAST_PATCHES))

# Copy the patched metal sources and apply every patch of the grade in name order, with no fuzz
$(FAST_SRC)/.applied: $(FAST_STAMP) $(METAL_SRC)/.applied
	@echo "fast: copying the metal sources to $(FAST_SRC)"
	@rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	@cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/doc $(METAL_SRC)/design.json $(FAST_SRC)/
	$(call apply-patches,$(FAST_SRC),$(FAST_PATCHES),fast)

# Testbench, coverage and mutants of the grade's copy, at its own clock
bench-fast: $(FAST_SRC)/.applied
	signoff run signoff/lht_fast.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
		--out build/signoff-fast-bench

ifeq ($(CONFIG),lht_fast)

# Synthesis of the patched copy at 1,000 ps. The stamp of the patches stands
# for the sources, which exist only once they are applied.
NETLIST_BUILD := $(FAST_BUILD)
RTL_FILES = $(fast-rtl)
SYNTH_INPUTS := $(FAST_STAMP) $(FAST_SRC)/.applied
FUNC_SDC := constraints/lht_fast_func.sdc
SDC_FILES += constraints/lht_fast_func.sdc scripts/inline_sdc.awk

# Every stage reads lht's setup, and the clock and ECO stages their scripts
$(addprefix $(BUILD)/stamps/,floorplan place cts route eco finish): flow/lht/setup.tcl
$(BUILD)/stamps/cts: flow/lht/clock.tcl flow/lht_shrink_peak/spares.tcl flow/lht_shrink_peak/eco_lib.tcl
$(BUILD)/stamps/eco: flow/lht/eco.tcl

endif
