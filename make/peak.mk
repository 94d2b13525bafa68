# Peak register, as patches against the sources of every outline

PEAK_SRC := build/lht_shrink_peak/src
PEAK_STAMP := build/lht_shrink_peak/stamps/eco-patches
PEAK_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: peak-src bench-peak peak-patches-bad

peak-src: $(PEAK_SRC)/.applied

# The base stamp stands for the release sources and the patches of every outline
$(PEAK_STAMP): $(BASE_STAMP) $(PEAK_PATCHES) make/peak.mk FORCE
	$(call update-stamp,$(PEAK_PATCHES))

# Copy the sources of every outline and apply every peak patch in name order, with no fuzz
$(PEAK_SRC)/.applied: $(PEAK_STAMP) $(BASE_SRC)/.applied
	$(call copy-and-patch,$(BASE_SRC),$(PEAK_SRC),$(PEAK_PATCHES),peak)

# Testbench, coverage and mutants of the patched copy
bench-peak: $(PEAK_SRC)/.applied
	signoff run signoff/lht_shrink_peak.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
		--out build/signoff-peak-bench

# The patches must not apply to a copy whose register unit lost a line of their context
peak-patches-bad:
	@echo "peak-patches-bad: the patches must fail on a damaged copy"
	@rm -rf build/lht_shrink_peak/damaged
	@mkdir -p build/lht_shrink_peak/damaged
	@cp -r rtl build/lht_shrink_peak/damaged/
	@sed -i '/assign write_squashed/d' build/lht_shrink_peak/damaged/rtl/lht_regs.sv
	@if patch -p1 -d build/lht_shrink_peak/damaged --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
		< eco/01-lht_regs.patch > build/lht_shrink_peak/damaged/patch.log 2>&1; then \
		echo "peak-patches-bad: the register unit patch applied to a damaged copy"; exit 1; fi
	@grep -E 'FAILED' build/lht_shrink_peak/damaged/patch.log
	@rm -rf build/lht_shrink_peak/damaged
