# Peak register ECO: netlist and layout on the closing layout of lht_shrink

PEAK_BUILD := build/lht_shrink_peak
PEAK_RESYNTH := $(PEAK_BUILD)/resynth
PEAK_FROZEN := build/lht/synth.v
PEAK_START ?= build/lht_shrink/6_final.odb
PEAK_REGISTERS := u_regs.peak[*] $(foreach bit,0 1 2 3 4 5 6 7,u_bridge_core.read_data[$(bit)])

# RTL of the patched copy, read once the patches are applied
peak-rtl = $(call design-rtl,$(PEAK_SRC))

.PHONY: peak-netlist peak-equiv ci-flow-peak

peak-netlist: $(PEAK_BUILD)/synth.v

# Synthesis of the patched RTL with the release script and settings, the source of the changed cones

$(PEAK_BUILD)/stamps/resynth: $(PEAK_SRC)/.applied $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE $(PEAK_SRC)/.applied,$^) $(peak-rtl); \
		echo '$(THRESHOLDS) $(PLATFORM_DIR)'; } | sha256sum > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(@F) changed"; fi

$(PEAK_RESYNTH)/synth.v: $(PEAK_BUILD)/stamps/resynth
	@echo "peak: synthesizing the patched RTL at the slow corner with $(THRESHOLDS)"
	@mkdir -p $(PEAK_RESYNTH)/logs
	@rm -f $@
	@LHT_BUILD=$(PEAK_RESYNTH) LHT_PLATFORM=$(PLATFORM_DIR) LHT_THRESHOLDS="$(THRESHOLDS)" \
		LHT_THREADS=$(NUM_THREADS) LHT_TOP=$(TOP) LHT_RTL="$(peak-rtl)" LHT_SDC=constraints/lht_func.sdc \
		$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_FLAGS) 2>&1 | tee $(PEAK_RESYNTH)/logs/synth.log

# The frozen netlist with the cones of the changed registers, and the changes for the layout

$(PEAK_BUILD)/synth.v $(PEAK_BUILD)/eco_patch.tsv &: $(PEAK_RESYNTH)/synth.v $(PEAK_FROZEN) scripts/eco_cones.py
	@mkdir -p $(PEAK_BUILD)/logs
	@python3 scripts/eco_cones.py --frozen $(PEAK_FROZEN) --new $(PEAK_RESYNTH)/synth.v \
		$(foreach register,$(PEAK_REGISTERS),--register '$(register)') --liberty $(LIBERTY) \
		--out $(PEAK_BUILD)/synth.v --patch $(PEAK_BUILD)/eco_patch.tsv 2>&1 | tee $(PEAK_BUILD)/logs/eco_cones.log

# Proofs against the patched RTL: the ECO netlist must pass, and the frozen
# netlist must fail on the changed registers alone

peak-equiv: $(PEAK_BUILD)/equiv/eco/pass $(PEAK_BUILD)/equiv/frozen/fails

$(PEAK_BUILD)/equiv/eco/pass: private RTL_FILES = $(peak-rtl)
$(PEAK_BUILD)/equiv/eco/pass: $(PEAK_BUILD)/synth.v $(PEAK_FROZEN) $(EQUIV_JOB)
	$(call run-equiv,$<,$(@D))
	@touch $@

$(PEAK_BUILD)/equiv/frozen/fails: private RTL_FILES = $(peak-rtl)
$(PEAK_BUILD)/equiv/frozen/fails: $(PEAK_FROZEN) $(PEAK_BUILD)/synth.v $(EQUIV_JOB) scripts/eco_equiv_fails.py
	@rm -f $@
	$(call run-equiv,$<,$(@D)) || echo "equiv: the proof of the frozen netlist ended with exit code $$?"
	@python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v \
		$(foreach register,$(PEAK_REGISTERS),--allow '$(register)') 2>&1 | tee $(@D)/check.log
	@echo "equiv: the check must fail when read_data may not change"
	@if python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v --allow 'u_regs.peak[*]' \
		> $(@D)/check_bad.log 2>&1; then echo "equiv: the check passed a change outside its registers"; exit 1; fi
	@grep -E '^frozen proof: FAIL' $(@D)/check_bad.log
	@touch $@

ifeq ($(CONFIG),lht_shrink_peak)

# The start layout, when it is missing
$(PEAK_START):
	$(MAKE) CONFIG=lht_shrink BUILD=$(patsubst %/,%,$(dir $@)) $@

# Layout: the ECO's placement as the floorplan stage, then the stages of the
# flow, whose repairs reach only the new cells and nets
FLOORPLAN_STAGE := flow/lht_shrink_peak/floorplan.tcl
FLOORPLAN_INPUTS := $(PEAK_START) $(PEAK_BUILD)/eco_patch.tsv $(NETLIST_BUILD)/synth.sdc
PLACE_STAGE := flow/lht_shrink_peak/place.tcl

$(BUILD)/2_floorplan.odb: export LHT_START = $(PEAK_START)
$(BUILD)/2_floorplan.odb: export LHT_ECO_PATCH = $(PEAK_BUILD)/eco_patch.tsv

$(addprefix $(BUILD)/stamps/,floorplan place cts route eco finish): flow/lht/setup.tcl flow/lht_shrink_peak/eco_lib.tcl

UTIL_NETLIST := $(PEAK_BUILD)/synth.v

equiv: peak-equiv

# The chains that the ECO logged, which the scan shift check expects
scan-shift: export LHT_SCAN_RECORD = $(LOGS)/floorplan.log

# The four-state check must fail when a flop of PEAK loses its input, which
# leaves the register unknown through every reset
.PHONY: xstate-peak-bad

xstate-peak-bad:
	@echo "xstate-peak-bad: the four-state check must fail on PEAK without an input"
	@mkdir -p $(CHECK_DIR)/xstate_bad $(LOGS)
	@perl -0pe 's/(\\u_regs\.peak\[0\]\S*\s*\([^;]*?\.D\()[^)]*\)/$$1)/' $(CHECK_NETLIST) \
		> $(CHECK_DIR)/xstate_bad/cut.v
	@if cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/xstate_bad/cut.v; then \
		echo "xstate-peak-bad: no flop of PEAK in $(CHECK_NETLIST)"; exit 1; fi
	@if $(CHECK_ENV) scripts/xstate_sim.sh $(CHECK_DIR)/xstate_bad/cut.v $(CHECK_DIR)/xstate_bad \
		> $(LOGS)/xstate_bad.log 2>&1; then \
		echo "xstate-peak-bad: the check passed a netlist with PEAK unknown"; exit 1; fi
	@grep -E '^xstate: ahb_hrdata of PEAK' $(LOGS)/xstate_bad.log

.PHONY: signoff-peak

# Sign-off of the peak outline, then its own checks: the netlist simulations,
# the pin comparisons, and the floorplan and threshold checks
signoff-peak: finish equiv $(SIGNOFF_VIEWS)
	signoff run signoff/$(CONFIG).toml -D layout=$(BUILD) --out build/signoff/$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks xstate-peak-bad compare-pins compare-pins-bad compare-pins-shrink compare-pins-shrink-bad utilization
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/slvt_share.tcl

endif

ifneq ($(filter $(CONFIG),lht_shrink_peak lht_shrink_peak_metal),)

# Pins against lht's, as for the shrink, and against those of the start
# layout, which they must equal

.PHONY: compare-pins compare-pins-bad compare-pins-shrink compare-pins-shrink-bad

PEAK_LHT_DEF := build/lht/6_final.def
PEAK_SHRINK_DEF := $(PEAK_START:.odb=.def)
PIN_STAGE ?= 6_final

compare-pins: $(BUILD)/$(PIN_STAGE).def
	@echo "compare-pins: $(BUILD)/$(PIN_STAGE).def against $(PEAK_LHT_DEF)"
	@mkdir -p $(LOGS)
	@python3 scripts/compare_pins.py $(PEAK_LHT_DEF) $(BUILD)/$(PIN_STAGE).def 2>&1 | tee $(LOGS)/compare_pins.log

compare-pins-bad: $(BUILD)/$(PIN_STAGE).def
	@echo "compare-pins-bad: the comparison must fail on a damaged copy"
	@python3 tests/cases/compare_pins_bad.py $(BUILD)/$(PIN_STAGE).def $(BUILD)/compare_pins_bad.def
	@if python3 scripts/compare_pins.py $(PEAK_LHT_DEF) $(BUILD)/compare_pins_bad.def \
		> $(LOGS)/compare_pins_bad.log 2>&1; then \
		echo "compare-pins-bad: the comparison passed a damaged layout"; exit 1; fi
	@grep -E '^pins: (MOVED|FAIL)' $(LOGS)/compare_pins_bad.log

compare-pins-shrink: $(BUILD)/$(PIN_STAGE).def
	@echo "compare-pins-shrink: $(BUILD)/$(PIN_STAGE).def against $(PEAK_SHRINK_DEF)"
	@mkdir -p $(LOGS)
	@python3 scripts/eco_pins.py $(PEAK_SHRINK_DEF) $(BUILD)/$(PIN_STAGE).def 2>&1 | tee $(LOGS)/compare_pins_shrink.log

compare-pins-shrink-bad: $(BUILD)/$(PIN_STAGE).def
	@echo "compare-pins-shrink-bad: the comparison must fail on a damaged copy"
	@python3 tests/cases/compare_pins_bad.py $(BUILD)/$(PIN_STAGE).def $(BUILD)/compare_pins_bad.def
	@if python3 scripts/eco_pins.py $(PEAK_SHRINK_DEF) $(BUILD)/compare_pins_bad.def \
		> $(LOGS)/compare_pins_shrink_bad.log 2>&1; then \
		echo "compare-pins-shrink-bad: the comparison passed a damaged layout"; exit 1; fi
	@grep -E '^pins: (DIFFERS|FAIL)' $(LOGS)/compare_pins_shrink_bad.log

endif

ifeq ($(filter $(CONFIG),lht_shrink_peak lht_shrink_peak_metal),)

# CI for the ECO: the netlist and its proofs, which start once lht is
# synthesized, and the ECO's placement on the shrink's placed layout with an
# early sign-off of it, once the shrink is placed
.PHONY: ci-place-peak ci-early-peak

ci-flow-peak: $(PEAK_BUILD)/synth.v
	$(MAKE) -j 2 --output-sync=target $(PEAK_BUILD)/equiv/eco/pass $(PEAK_BUILD)/equiv/frozen/fails
	@echo "ci-flow-peak: passed"

PEAK_CI = $(MAKE) CONFIG=lht_shrink_peak BUILD=$(PEAK_BUILD)/ci PEAK_START=$(SHRINK_BUILD)/3_place.odb PIN_STAGE=3_place

ci-place-peak: $(PEAK_BUILD)/eco_patch.tsv ci-flow-shrink
	$(PEAK_CI) place compare-pins-shrink compare-pins-shrink-bad
	@echo "ci-place-peak: floorplan and scan check of the placed ECO, and of a damaged copy"
	@LHT_CONFIG=lht_shrink_peak LHT_BUILD=$(PEAK_BUILD)/ci $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
		2>&1 | tee $(PEAK_BUILD)/ci/logs/check_floorplan.log
	@if LHT_CONFIG=lht_shrink_peak LHT_BUILD=$(PEAK_BUILD)/ci LHT_CHECK_EDIT=tests/cases/check_floorplan_bad.tcl \
		$(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(PEAK_BUILD)/ci/logs/check_floorplan_bad.log 2>&1; then \
		echo "ci-place-peak: the floorplan check passed a damaged layout"; exit 1; fi
	@grep -E '^check: (MISS|FAIL)' $(PEAK_BUILD)/ci/logs/check_floorplan_bad.log

ci-early-peak: ci-place-peak
	$(PEAK_CI) ci-early

endif
