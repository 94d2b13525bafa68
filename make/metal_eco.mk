# Metal revision of the peak outline: ECO netlist on the spare cells, and the
# layout that reroutes only the changed nets

METAL_BUILD := build/lht_shrink_peak_metal
METAL_SRC ?= $(METAL_BUILD)/src
METAL_START ?= build/lht_shrink_peak/6_final.odb
METAL_FROZEN ?= build/lht_shrink_peak/synth.v
METAL_FILES := flow/lht_shrink_peak_metal/patch.tcl flow/lht/setup.tcl
METAL_REGISTERS := u_ahb_slave.ahb_hresp[0] u_ahb_slave.waiting[0]

# RTL of the patched copy, read once the patches are applied
metal-rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(METAL_SRC)/design.json)

.PHONY: metal-netlist metal-equiv

metal-netlist: $(METAL_BUILD)/synth.v

# The start layout's netlist with the patch connected on a spare group

$(METAL_BUILD)/stamps/netlist: $(METAL_START) flow/lht_shrink_peak_metal/netlist.tcl $(METAL_FILES) FORCE
	$(call update-stamp,)

$(METAL_BUILD)/synth.v $(METAL_BUILD)/eco_patch.tsv $(METAL_BUILD)/1_eco.odb &: $(METAL_BUILD)/stamps/netlist
	@echo "metal: connecting the patch on the spare cells of $(METAL_START)"
	@mkdir -p $(METAL_BUILD)/logs
	@LHT_CONFIG=lht_shrink_peak_metal LHT_BUILD=$(METAL_BUILD) LHT_THREADS=$(NUM_THREADS) LHT_START=$(METAL_START) \
		$(PNR) $(PNR_FLAGS) flow/lht_shrink_peak_metal/netlist.tcl 2>&1 | tee $(METAL_BUILD)/logs/netlist.log

# Proofs against the patched RTL: the ECO netlist must pass, and the start
# netlist must fail on exactly the registers that the change reaches

metal-equiv: $(METAL_BUILD)/equiv/eco/pass $(METAL_BUILD)/equiv/frozen/fails

$(METAL_BUILD)/equiv/eco/pass: private RTL_FILES = $(metal-rtl)
$(METAL_BUILD)/equiv/eco/pass: $(METAL_BUILD)/synth.v $(METAL_SRC)/.applied $(EQUIV_JOB)
	$(call run-equiv,$<,$(@D))
	@touch $@

$(METAL_BUILD)/equiv/frozen/fails: private RTL_FILES = $(metal-rtl)
$(METAL_BUILD)/equiv/frozen/fails: $(METAL_FROZEN) $(METAL_SRC)/.applied $(EQUIV_JOB) scripts/eco_equiv_fails.py
	@rm -f $@
	$(call run-equiv,$<,$(@D)) || echo "equiv: the proof of the start netlist ended with exit code $$?"
	@python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v --exact \
		$(foreach register,$(METAL_REGISTERS),--allow '$(register)') 2>&1 | tee $(@D)/check.log
	@echo "equiv: the check must fail when one changed register may not differ"
	@if python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v --exact \
		--allow '$(firstword $(METAL_REGISTERS))' > $(@D)/check_bad.log 2>&1; then \
		echo "equiv: the check passed a change outside its registers"; exit 1; fi
	@grep -E '^frozen proof: FAIL' $(@D)/check_bad.log
	@echo "equiv: the check must fail when a register that should differ does not"
	@if python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v --exact \
		$(foreach register,$(METAL_REGISTERS) u_ahb_slave.request,--allow '$(register)') > $(@D)/check_missing.log 2>&1; then \
		echo "equiv: the check passed with a changed register that does not differ"; exit 1; fi
	@grep -E '^frozen proof: FAIL' $(@D)/check_missing.log
	@touch $@

ifeq ($(CONFIG),lht_shrink_peak_metal)

# The start layout, when it is missing
$(METAL_START):
	$(MAKE) CONFIG=lht_shrink_peak BUILD=$(patsubst %/,%,$(dir $@)) $@

# Layout: the patch's nets routed on the start layout, every other wire held
ECO_STAGE := flow/lht_shrink_peak_metal/route.tcl
ECO_INPUTS := $(BUILD)/1_eco.odb $(BUILD)/eco_patch.tsv flow/lht_shrink_peak_metal/route.tcl $(PNR_NET_LAYERS)
FINISH_STAGE := flow/lht_shrink_peak_metal/finish.tcl

equiv: metal-equiv

# The timing of the start layout, for the record's comparison
$(BUILD)/reports/start_timing.rpt: $(METAL_START) flow/lht_shrink_peak_metal/timing.tcl
	@mkdir -p $(@D) $(LOGS)
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_THREADS=$(NUM_THREADS) LHT_SDC=$(NETLIST_BUILD)/synth.sdc \
		LHT_TIMING_DB=$(METAL_START) LHT_TIMING_REPORT=$@ \
		$(PNR) $(PNR_FLAGS) flow/lht_shrink_peak_metal/timing.tcl 2>&1 | tee $(LOGS)/start_timing.log

# Pins against lht's and the peak outline's, and sign-off. The floorplan and
# threshold checks of the peak outline are not run again, because the frozen
# check holds every cell to its place and size in the peak layout.
.PHONY: signoff-metal

signoff-metal: finish equiv views $(BUILD)/reports/start_timing.rpt
	signoff run signoff/$(CONFIG).toml -D layout=$(BUILD) --out build/signoff/$(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) checks compare-pins compare-pins-bad compare-pins-shrink compare-pins-shrink-bad \
		PEAK_SHRINK_DEF=$(METAL_START:.odb=.def)

endif
