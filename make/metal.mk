# Metal revision of the peak outline, as patches against the peak copy

METAL_SRC := build/lht_shrink_peak_metal/src
METAL_STAMP := build/lht_shrink_peak_metal/stamps/eco-patches
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-src bench-metal metal-patches-bad

metal-src: $(METAL_SRC)/.applied

# The peak stamp stands for the release sources and the peak patches
$(METAL_STAMP): $(PEAK_STAMP) $(METAL_PATCHES) make/metal.mk FORCE
	$(call update-stamp,$(METAL_PATCHES))

# Copy the patched peak sources and apply every metal patch in name order, with no fuzz
$(METAL_SRC)/.applied: $(METAL_STAMP) $(PEAK_SRC)/.applied
	$(call copy-and-patch,$(PEAK_SRC),$(METAL_SRC),$(METAL_PATCHES),metal)

# Testbench, coverage and mutants of the metal copy
bench-metal: $(METAL_SRC)/.applied
	signoff run signoff/lht_shrink_peak_metal.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
		--out build/signoff-metal-bench

# The slave patch must not apply to a copy whose slave lost a line of its context
metal-patches-bad: $(PEAK_SRC)/.applied
	@echo "metal-patches-bad: the slave patch must fail on a damaged copy"
	@rm -rf build/lht_shrink_peak_metal/damaged
	@mkdir -p build/lht_shrink_peak_metal/damaged
	@cp -r $(PEAK_SRC)/rtl build/lht_shrink_peak_metal/damaged/
	@sed -i '/assign start = /d' build/lht_shrink_peak_metal/damaged/rtl/lht_ahb_slave.sv
	@if patch -p1 -d build/lht_shrink_peak_metal/damaged --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
		< eco/metal/01-lht_ahb_slave.patch > build/lht_shrink_peak_metal/damaged/patch.log 2>&1; then \
		echo "metal-patches-bad: the slave patch applied to a damaged copy"; exit 1; fi
	@grep -E 'FAILED' build/lht_shrink_peak_metal/damaged/patch.log
	@rm -rf build/lht_shrink_peak_metal/damaged
