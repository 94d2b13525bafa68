# Metal revision of the peak outline: ECO netlist on the spare cells, and the
# layout that reroutes only the changed nets

METAL_BUILD ?= build/lht_shrink_peak_metal
METAL_SRC ?= build/lht_shrink_peak_metal/src
METAL_FILES := flow/lht_shrink_peak_metal/patch.tcl flow/lht_shrink_peak_metal/spare_access.tcl flow/lht/setup.tcl
METAL_REGISTERS := u_ahb_slave.ahb_hresp[0] u_ahb_slave.waiting[0] u_ahb_slave.held_address[*] u_ahb_slave.held_write[0] \
	u_ahb_slave.held_wdata[*]
METAL_OUTPUTS := lk0_req_ready lk1_req_ready up0_ready up1_ready bu_ready

# The start is the peak layout of release 1.1, whose base layers the wafers
# carry. The sources and flow of release 1.3 (commit f2ad6ac) make it byte for
# byte, so a tree of that commit builds it, and the CI placement too.
METAL_START_COMMIT := f2ad6ac
METAL_TREE := build/metal_start
METAL_START ?= $(METAL_TREE)/build/lht_shrink_peak/6_final.odb
METAL_FROZEN ?= $(METAL_TREE)/build/lht_shrink_peak/synth.v
METAL_CI_START := $(METAL_TREE)/build/lht_shrink_peak/ci/3_place.odb
METAL_SDC := $(METAL_TREE)/build/lht/synth.sdc
# Variables given on an outer make's command line reach the tree's make through
# the environment, where its defaults (BUILD ?= build/$(CONFIG) among them)
# would take them, so they are removed
METAL_TREE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL CONFIG BUILD NETLIST_BUILD SIGNOFF_JOBS SIGNOFF_FLAGS SIGNOFF_VIEWS \
	METAL_BUILD METAL_START METAL_SPARES_EXPECTED PEAK_SHRINK_DEF PEAK_START
metal-tree-make = env $(addprefix -u ,$(METAL_TREE_UNSET)) $(MAKE) -C $(METAL_TREE) NUM_THREADS=6

$(METAL_TREE)/.extracted:
	@git cat-file -e $(METAL_START_COMMIT)^{commit} 2>/dev/null || \
		{ echo "metal: commit $(METAL_START_COMMIT) is not in this clone, so the start cannot be built"; exit 1; }
	@rm -rf $(METAL_TREE)
	@mkdir -p $(METAL_TREE)
	git archive $(METAL_START_COMMIT) | tar -x -C $(METAL_TREE)
	@touch $@

$(METAL_TREE)/build/lht_shrink_peak/6_final.odb: $(METAL_TREE)/.extracted
	@echo "metal: building the start layout in $(METAL_TREE)"
	$(metal-tree-make) CONFIG=lht_shrink_peak finish

$(METAL_CI_START): $(METAL_TREE)/.extracted
	@echo "metal: building the start's CI placement in $(METAL_TREE)"
	$(metal-tree-make) ci-place-peak

# The start's netlist comes with either start
$(METAL_FROZEN): | $(METAL_START) ;

# RTL of the patched copy, read once the patches are applied
metal-rtl = $(call design-rtl,$(METAL_SRC))

.PHONY: metal-netlist metal-equiv

metal-netlist: $(METAL_BUILD)/synth.v

# The start layout's netlist with the patch connected on a spare group

$(METAL_BUILD)/stamps/netlist: $(METAL_START) flow/lht_shrink_peak_metal/netlist.tcl $(METAL_FILES) FORCE
	$(call update-stamp,)

$(METAL_BUILD)/synth.v $(METAL_BUILD)/eco_patch.tsv $(METAL_BUILD)/1_eco.odb &: $(METAL_BUILD)/stamps/netlist
	@echo "metal: connecting the patch on the spare cells of $(METAL_START)"
	@mkdir -p $(METAL_BUILD)/logs
	@LHT_CONFIG=lht_shrink_peak_metal LHT_BUILD=$(METAL_BUILD) LHT_THREADS=$(NUM_THREADS) LHT_START=$(METAL_START) LHT_SDC=$(METAL_SDC) \
		$(PNR) $(PNR_FLAGS) flow/lht_shrink_peak_metal/netlist.tcl 2>&1 | tee $(METAL_BUILD)/logs/netlist.log

# The script must refuse a group whose tie is high, on which the patch would
# take every offset below 0x100 and ignore the size
.PHONY: metal-tie-bad

metal-tie-bad: $(METAL_START)
	@echo "metal-tie-bad: the ECO netlist must not be built on a tie-high group"
	@rm -rf $(METAL_BUILD)/tie_bad
	@mkdir -p $(METAL_BUILD)/tie_bad
	@if LHT_CONFIG=lht_shrink_peak_metal LHT_BUILD=$(METAL_BUILD)/tie_bad LHT_THREADS=$(NUM_THREADS) \
		LHT_START=$(METAL_START) LHT_SDC=$(METAL_SDC) LHT_CHECK_EDIT=tests/cases/metal_tie_high.tcl \
		$(PNR) $(PNR_FLAGS) flow/lht_shrink_peak_metal/netlist.tcl > $(METAL_BUILD)/tie_bad/netlist.log 2>&1; then \
		echo "metal-tie-bad: the ECO netlist was built on a tie-high group"; exit 1; fi
	@grep -E 'is not driven by one TIELO' $(METAL_BUILD)/tie_bad/netlist.log

# The spare group and cells that the script chose, against the expectation
# for its start layout. The comparison must fail when held wires cover the
# input pin of every group's first inverter, which the spare query must then
# leave out.
METAL_SPARES_EXPECTED ?= tests/cases/metal_spares.tsv
.PHONY: metal-spares

metal-spares: $(METAL_BUILD)/eco_patch.tsv
	@echo "metal-spares: the spare cells of $< against $(METAL_SPARES_EXPECTED)"
	@python3 scripts/compare_spares.py $(METAL_SPARES_EXPECTED) $<
	@echo "metal-spares: the comparison must fail when held wires block the first inverter of each group"
	@rm -rf $(METAL_BUILD)/spares_bad
	@mkdir -p $(METAL_BUILD)/spares_bad
	@LHT_CONFIG=lht_shrink_peak_metal LHT_BUILD=$(METAL_BUILD)/spares_bad LHT_THREADS=$(NUM_THREADS) \
		LHT_START=$(METAL_START) LHT_SDC=$(METAL_SDC) LHT_CHECK_EDIT=tests/cases/metal_spare_blocked.tcl \
		$(PNR) $(PNR_FLAGS) flow/lht_shrink_peak_metal/netlist.tcl > $(METAL_BUILD)/spares_bad/netlist.log 2>&1
	@grep -E -m 1 '_inv_1 left out, every access point of A is blocked' $(METAL_BUILD)/spares_bad/netlist.log
	@if python3 scripts/compare_spares.py $(METAL_SPARES_EXPECTED) $(METAL_BUILD)/spares_bad/eco_patch.tsv \
		> $(METAL_BUILD)/spares_bad/compare.log 2>&1; then \
		echo "metal-spares: the comparison passed the cells chosen past the blocked inverters"; exit 1; fi
	@grep -E '^spares: (expected|FAIL)' $(METAL_BUILD)/spares_bad/compare.log

# Proofs against the patched RTL: the ECO netlist must pass, and the start
# netlist must fail on exactly the registers that the change reaches

metal-equiv: $(METAL_BUILD)/equiv/eco/pass $(METAL_BUILD)/equiv/frozen/fails

$(METAL_BUILD)/equiv/eco/pass: private RTL_FILES = $(metal-rtl)
$(METAL_BUILD)/equiv/eco/pass: $(METAL_BUILD)/synth.v $(METAL_SRC)/.applied $(EQUIV_JOB)
	$(call run-equiv,$<,$(@D))
	@touch $@

# Only registers and outputs whose cone in the ECO netlist holds a pin that
# the patch connects may differ. The ECO netlist's proof covers every other
# one, since its cone is the start's, so the start's proof may leave it
# undecided: that proof reports every point that differs, but decides the
# others only in the time left after the first difference.
METAL_CONES := --cones $(METAL_BUILD)/synth.v $(METAL_BUILD)/eco_patch.tsv
metal-frozen-check = python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v --exact $(METAL_CONES) \
	$(foreach register,$1,--allow '$(register)')

$(METAL_BUILD)/equiv/frozen/fails: private RTL_FILES = $(metal-rtl)
$(METAL_BUILD)/equiv/frozen/fails: $(METAL_FROZEN) $(METAL_SRC)/.applied $(EQUIV_JOB) scripts/eco_equiv_fails.py \
		$(METAL_BUILD)/equiv/eco/pass
	@rm -f $@
	$(call run-equiv,$<,$(@D)) || echo "equiv: the proof of the start netlist ended with exit code $$?"
	@$(call metal-frozen-check,$(METAL_REGISTERS) $(METAL_OUTPUTS)) 2>&1 | tee $(@D)/check.log
	@echo "equiv: the check must fail when one changed register may not differ"
	@if $(call metal-frozen-check,$(filter-out $(firstword $(METAL_REGISTERS)),$(METAL_REGISTERS) $(METAL_OUTPUTS))) \
		> $(@D)/check_bad.log 2>&1; then \
		echo "equiv: the check passed a change outside its registers"; exit 1; fi
	@grep -E '^frozen proof: FAIL' $(@D)/check_bad.log
	@echo "equiv: the check must fail when a register that should differ does not"
	@if $(call metal-frozen-check,$(METAL_REGISTERS) $(METAL_OUTPUTS) u_ahb_slave.request) \
		> $(@D)/check_missing.log 2>&1; then \
		echo "equiv: the check passed with a changed register that does not differ"; exit 1; fi
	@grep -E '^frozen proof: FAIL' $(@D)/check_missing.log
	@echo "equiv: the check must fail when the patch list connects the data pin of every register"
	@cp $(METAL_BUILD)/eco_patch.tsv $(@D)/patch_damaged.tsv
	@grep -oE '^ *[A-Z]*DF[A-Za-z0-9_]+ +\\?[^ ]+' $(METAL_BUILD)/synth.v \
		| awk '{ sub(/^\\/, "", $$2); print "make\t" $$2 "\tD\tdamaged" }' >> $(@D)/patch_damaged.tsv
	@if python3 scripts/eco_equiv_fails.py $(@D)/report.json $(@D)/inputs/ref.v --exact \
		--cones $(METAL_BUILD)/synth.v $(@D)/patch_damaged.tsv \
		$(foreach register,$(METAL_REGISTERS) $(METAL_OUTPUTS),--allow '$(register)') > $(@D)/check_cones.log 2>&1; then \
		echo "equiv: the check passed a patch list that changes registers outside the change"; exit 1; fi
	@grep -E '^frozen proof: FAIL' $(@D)/check_cones.log
	@touch $@

ifeq ($(filter $(CONFIG),lht_shrink_peak lht_shrink_peak_metal),)

# CI for the metal revision: the ECO netlist on the spare cells of the peak
# outline's CI placement, which has no hold delay cells yet, both proofs, and
# its spare cells against those expected on that placement, once it is made.
# The placement has no wires, so the spare cells that held wires block on the
# routed layout, the routing and the frozen masks are left to make signoff.
.PHONY: ci-flow-metal

ci-flow-metal: $(METAL_CI_START) metal-src
	$(MAKE) -j 2 --output-sync=target METAL_BUILD=$(METAL_BUILD)/ci METAL_START=$(METAL_CI_START) \
		METAL_SPARES_EXPECTED=tests/cases/metal_spares_ci.tsv \
		$(METAL_BUILD)/ci/equiv/eco/pass $(METAL_BUILD)/ci/equiv/frozen/fails metal-tie-bad metal-spares
	@echo "ci-flow-metal: passed"

endif

ifeq ($(CONFIG),lht_shrink_peak_metal)

# Layout: the patch's nets routed on the start layout, every other wire held
ECO_STAGE := flow/lht_shrink_peak_metal/route.tcl
ECO_INPUTS := $(BUILD)/1_eco.odb $(BUILD)/eco_patch.tsv flow/lht_shrink_peak_metal/route.tcl $(PNR_NET_LAYERS) \
	$(BUILD)/start.checked

# The start must be the peak layout of release 1.1, whose base layers the
# wafers already carry, and the check must fail on another layout
METAL_START_RECORD := flow/lht_shrink_peak_metal/start.sha256

$(BUILD)/start.checked: $(METAL_START) $(METAL_START_RECORD) scripts/check_start.sh
	@scripts/check_start.sh $(METAL_START_RECORD) $(METAL_START:.odb=.def)
	@touch $@

.PHONY: metal-start-bad

metal-start-bad: $(METAL_START_RECORD)
	@echo "metal-start-bad: the start check must fail on the layout of lht_shrink"
	@if scripts/check_start.sh $(METAL_START_RECORD) $(PEAK_START:.odb=.def) > $(LOGS)/start_bad.log 2>&1; then \
		echo "metal-start-bad: the start check passed another layout"; exit 1; fi
	@grep -E '^start: FAIL' $(LOGS)/start_bad.log
FINISH_STAGE := flow/lht_shrink_peak_metal/finish.tcl

equiv: metal-equiv

# The chains are those that the peak outline's ECO logged
scan-shift: export LHT_SCAN_RECORD = $(dir $(METAL_START))logs/floorplan.log

# The timing of the start layout, for the record's comparison
$(BUILD)/reports/start_timing.rpt: $(METAL_START) flow/lht_shrink_peak_metal/timing.tcl
	@mkdir -p $(@D) $(LOGS)
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_THREADS=$(NUM_THREADS) LHT_SDC=$(METAL_SDC) \
		LHT_TIMING_DB=$(METAL_START) LHT_TIMING_REPORT=$@ \
		$(PNR) $(PNR_FLAGS) flow/lht_shrink_peak_metal/timing.tcl 2>&1 | tee $(LOGS)/start_timing.log

# The routed picture of the die, with the used spares and the changed nets
# marked
$(BUILD)/6_metal.png: $(BUILD)/6_final.def $(BUILD)/eco_patch.tsv scripts/metal_picture.tcl scripts/read_layout.tcl
	@echo "picture: drawing $@"
	@LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_PATCH=$(BUILD)/eco_patch.tsv LAYOUT_AREA="0 0 288.522 68.04" LAYOUT_PNG=$@ \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads 2 scripts/metal_picture.tcl > $(LOGS)/metal_picture.log 2>&1

# The spare cells left for later fixes, by group, from the final layout
# (integration guide, section Spare cells)
.PHONY: spare-table

spare-table: $(BUILD)/reports/spare_table.rst

$(BUILD)/reports/spare_table.rst: $(BUILD)/6_final.odb scripts/spare_table.tcl flow/lht_shrink_peak_metal/spare_access.tcl \
		flow/lht_shrink_peak_metal/patch.tcl
	@mkdir -p $(@D) $(LOGS)
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$< LHT_SPARE_TABLE=$@ \
		$(PNR) $(PNR_FLAGS) scripts/spare_table.tcl 2>&1 | tee $(LOGS)/spare_table.log | grep -E '^spares: [^s]'
	@cat $@

# Sign-off, then the own checks: the netlist simulations, the pins against
# lht's and the peak outline's, the start check, the spare cells that the
# netlist script chose, and the floorplan, scan and threshold checks of the
# final layout, which count the PEAK flops of chain 3 and the spare flops
# apart as for the peak outline
.PHONY: signoff-metal

signoff-metal: finish equiv $(SIGNOFF_VIEWS) $(BUILD)/reports/start_timing.rpt $(BUILD)/6_metal.png
	signoff run signoff/$(CONFIG).toml -D layout=$(BUILD) --out build/signoff/$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks compare-pins compare-pins-bad compare-pins-shrink compare-pins-shrink-bad metal-start-bad \
		metal-spares PEAK_SHRINK_DEF=$(METAL_START:.odb=.def)
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/slvt_share.tcl

endif
