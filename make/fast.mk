# 1 GHz grade

FAST_BUILD := build/lht_fast
FAST_SRC := $(FAST_BUILD)/src
FAST_STAMP := $(FAST_BUILD)/stamps/fast-patches
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))

# RTL of the patched copy, read once the patches are applied
fast-rtl = $(call design-rtl,$(FAST_SRC))

.PHONY: fast-src bench-fast

fast-src: $(FAST_SRC)/.applied

# The metal stamp stands for the release sources and the peak and metal patches
$(FAST_STAMP): $(METAL_STAMP) $(FAST_PATCHES) FORCE
	$(call update-stamp,$(FAST_PATCHES))

# Copy the patched metal sources and apply every patch of the grade in name order, with no fuzz
$(FAST_SRC)/.applied: $(FAST_STAMP) $(METAL_SRC)/.applied
	$(call copy-and-patch,$(METAL_SRC),$(FAST_SRC),$(FAST_PATCHES),fast)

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
SDC_FILES += constraints/lht_fast_func.sdc constraints/lht_fast_synth.sdc scripts/inline_sdc.awk

# Synthesis clocks the entries' gates as early as the tree will, and the
# layout reads the functional constraints alone
SYNTH_SDC := constraints/lht_fast_synth.sdc

# Bar the full adder, whose sum output took 207 ps into a load of 7 fF at
# the slow corner on the drain count paths of the first placement
SYNTH_DONT_USE := FAx1_ASAP7_75t_*

# Every stage reads lht's setup, and the clock and ECO stages their scripts
$(addprefix $(BUILD)/stamps/,floorplan place cts route eco finish): flow/lht/setup.tcl
$(BUILD)/stamps/floorplan: flow/lht_fast/outline.tsv
$(BUILD)/stamps/cts: flow/lht/clock.tcl flow/lht_shrink_peak/spares.tcl flow/lht_shrink_peak/eco_lib.tcl
$(BUILD)/stamps/eco: flow/lht/eco.tcl


# Pins, banks and M4 tracks against the record, and a damaged copy on which
# the comparison must fail
.PHONY: compare-outline compare-outline-bad signoff-fast-judge
FAST_RECORD := flow/lht_fast/outline.tsv
OUTLINE_STAGE ?= 6_final

compare-outline: $(BUILD)/$(OUTLINE_STAGE).def
	@mkdir -p $(LOGS)
	@python3 scripts/record_outline.py --def $< --compare $(FAST_RECORD) 2>&1 | tee $(LOGS)/compare_outline.log

compare-outline-bad: $(BUILD)/$(OUTLINE_STAGE).def
	@echo "compare-outline-bad: the comparison must fail on a damaged copy"
	@mkdir -p $(LOGS)
	@python3 tests/cases/compare_pins_bad.py $< $(BUILD)/compare_outline_bad.def
	@if python3 scripts/record_outline.py --def $(BUILD)/compare_outline_bad.def --compare $(FAST_RECORD) \
		> $(LOGS)/compare_outline_bad.log 2>&1; then \
		echo "compare-outline-bad: the comparison passed a damaged layout"; exit 1; fi
	@grep -E '^outline: DIFFERS' $(LOGS)/compare_outline_bad.log

# Sign-off of the grade, then its own checks: the netlist simulations, the
# pins against the record, and the floorplan and threshold checks. The own
# checks run even where the sign-off fails, and the target fails if any did.
signoff-fast-judge: finish equiv $(SIGNOFF_VIEWS)
	@status=0; \
	signoff run signoff/$(CONFIG).toml -D layout=$(BUILD) --out build/signoff/$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		|| { echo "signoff-fast-judge: the sign-off failed"; status=1; }; \
	$(MAKE) checks compare-outline compare-outline-bad utilization || status=1; \
	LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) \
		scripts/check_floorplan.tcl || status=1; \
	LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) \
		scripts/slvt_share.tcl || status=1; \
	exit $$status

endif

ifeq ($(CONFIG),lht_fast)

# Pins against lht's in the chip frame, as the shrink's are, and the record
# against the shrink's final layout, whose pins it holds
.PHONY: compare-pins-chip

compare-pins-chip: $(BUILD)/6_final.def
	@mkdir -p $(LOGS)
	@python3 scripts/compare_pins.py build/lht/6_final.def $< 2>&1 | tee $(LOGS)/compare_pins.log
	@python3 scripts/record_outline.py --def build/lht_shrink/6_final.def --compare $(FAST_RECORD) \
		2>&1 | tee $(LOGS)/compare_outline_shrink.log

endif

ifneq ($(CONFIG),lht_fast)

# CI for the grade: synthesis and placement with their checks, the proof of
# the placed netlist, the pins against the record, the record against the
# shrink's placed layout, and the early sign-off of the placement
.PHONY: ci-flow-fast ci-early-fast ci-outline-shrink

FAST_CI = $(MAKE) CONFIG=lht_fast BUILD=$(FAST_BUILD) OUTLINE_STAGE=3_place

ci-flow-fast: $(FAST_SRC)/.applied
	$(FAST_CI) ci-flow-checks compare-outline compare-outline-bad

ci-early-fast: ci-flow-fast
	$(FAST_CI) ci-early

ci-outline-shrink: ci-flow-shrink
	python3 scripts/record_outline.py --def $(SHRINK_BUILD)/3_place.def --compare flow/lht_fast/outline.tsv

endif
