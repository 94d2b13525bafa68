# Talakmau-LHT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

CONFIG ?= lht
BUILD ?= build/$(CONFIG)
NETLIST_BUILD ?= build/lht
NUM_THREADS ?= 6

TOP := lht
CLOCKS := clk hclk
SCAN_OUTPUTS := scan_out

# Libraries at the slow corner; synthesis takes LVT as base and SLVT where timing needs it
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THRESHOLDS ?= LVT SLVT
LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Sources: the copy of make/base.mk, which the outlines after lht_shrink
# patch further. The stamp of its patches stands for the sources, which exist
# only once they are applied.
include make/base.mk
RTL_FILES = $(base-rtl)
SDC_FILES := constraints/lht_func.sdc constraints/lht_common.sdc constraints/lht_shift.sdc
FUNC_SDC ?= constraints/lht_func.sdc
# Constraints of synthesis, which an outline may extend beyond those of its layout
SYNTH_SDC ?= $(FUNC_SDC)
SYNTH_INPUTS ?= $(BASE_STAMP) $(BASE_SRC)/.applied
FLOW_FILES := $(wildcard flow/lib/*.tcl flow/$(CONFIG)/*.tcl)

# The views that the judging targets build first; make signoff builds them
# in the views lane instead. It is set ahead of the outlines' make files,
# whose judging targets name it in their prerequisites.
SIGNOFF_VIEWS ?= views

include tools/tools.mk
include make/shrink.mk
include make/peak.mk make/peak_eco.mk
include make/metal.mk make/metal_eco.mk
include make/fast.mk

# The views come last, since their rules take FUNC_SDC and SDC_FILES as an
# outline's own file sets them
include make/views.mk

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.PHONY: all synth equiv equiv-place floorplan place cts route eco finish model bench ci-flow ci signoff clean FORCE

all: place

# Rewrite a stamp only when the hash of its inputs or of the settings ($1)
# changes. The new hash goes to a file of this shell's own, since the make
# calls of two outlines may weigh a shared stamp at once.
define update-stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(strip $1)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(@F) changed"; fi
endef

# The RTL files that the design description of the copy $1 names, read once
# the copy exists
design-rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$1/design.json)

# Copy the patched copy $1 to $2 and apply the patches $3 of the series $4
define copy-and-patch
@echo "$4: copying $1 to $2"
@rm -rf $2
@mkdir -p $2
@cp -r $1/rtl $1/tb $1/doc $1/design.json $2/
$(call apply-patches,$2,$3,$4)
endef

# Apply the patches $2 in name order to the copy $1 with no fuzz, naming the
# series $3 on each line, and mark the copy applied
define apply-patches
@for patch in $2; do \
	echo "$3: applying $$patch"; \
	patch -p1 -d $1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
done
@touch $1/.applied
endef

# Synthesis

synth: $(NETLIST_BUILD)/synth.v

$(NETLIST_BUILD)/stamps/synth: $(SYNTH_INPUTS) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call update-stamp,$(THRESHOLDS) $(PLATFORM_DIR) $(SYNTH_DONT_USE) $(SYNTH_OPTIONS))

# The netlist and the constraints that the layout reads with it, written
# together, so that a parallel make waits for both
$(NETLIST_BUILD)/synth.v $(NETLIST_BUILD)/synth.sdc &: $(NETLIST_BUILD)/stamps/synth
	@echo "synth: $(TOP) at the slow corner with $(THRESHOLDS)"
	@mkdir -p $(NETLIST_BUILD)/logs
	@rm -f $(NETLIST_BUILD)/synth.v $(NETLIST_BUILD)/synth.sdc
	@LHT_BUILD=$(NETLIST_BUILD) LHT_PLATFORM=$(PLATFORM_DIR) LHT_THRESHOLDS="$(THRESHOLDS)" \
		LHT_DONT_USE="$(SYNTH_DONT_USE)" LHT_SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
		LHT_THREADS=$(NUM_THREADS) LHT_TOP=$(TOP) LHT_RTL="$(RTL_FILES)" LHT_SDC=$(SYNTH_SDC) \
		$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_FLAGS) 2>&1 | tee $(NETLIST_BUILD)/logs/synth.log
	@echo "synth: writing $(NETLIST_BUILD)/synth.sdc"
	@awk -f scripts/inline_sdc.awk $(FUNC_SDC) > $(NETLIST_BUILD)/synth.sdc

# Equivalence of a netlist ($1) with the RTL, in the working folder $2, which
# must be a real path with the inputs one folder below it

define run-equiv
@echo "equiv: $1 against the RTL"
@rm -rf $2
@mkdir -p $2/inputs
@$(call equiv-reference,$2/inputs/ref.v)
@$(call equiv-candidate,$1,$2/inputs/net.v)
@cp -r $(NETLIST_BUILD)/stages $2/inputs/stages
@$(call equiv-job,$2/job.yaml)
@cd $$(cd $2 && pwd -P) && $(EQUIV) --config job.yaml $(EQUIV_FLAGS) 2>&1 | tee run.log
endef

equiv: $(NETLIST_BUILD)/equiv/synth/pass

$(NETLIST_BUILD)/equiv/synth/pass: $(NETLIST_BUILD)/synth.v $(EQUIV_JOB)
	$(call run-equiv,$<,$(@D))
	@touch $@

equiv-place: $(BUILD)/equiv/place/pass

$(BUILD)/equiv/place/pass: $(BUILD)/3_place.v $(NETLIST_BUILD)/synth.v $(EQUIV_JOB)
	$(call run-equiv,$<,$(@D))
	@touch $@

# Layout stages, each reading the database of the one before

define run-stage
@echo "$1: $(CONFIG)"
@mkdir -p $(LOGS)
@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_THREADS=$(NUM_THREADS) \
	LHT_NETLIST=$(NETLIST_BUILD)/synth.v LHT_SDC=$(NETLIST_BUILD)/synth.sdc LHT_CTS_FLAGS="$(CTS_FLAGS)" \
	LHT_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) LHT_NET_LAYERS=$(PNR_NET_LAYERS) \
	$(PNR) $(PNR_FLAGS) $(or $2,flow/stages/$1.tcl) 2>&1 | tee $(LOGS)/$1.log
endef

# The clock and ECO scripts of a configuration are read only by their own stages
STAGE_FILES := $(filter-out flow/$(CONFIG)/clock.tcl flow/$(CONFIG)/eco.tcl,$(FLOW_FILES))

# A configuration may bring its own floorplan and placement stages and inputs
FLOORPLAN_STAGE ?= flow/stages/floorplan.tcl
FLOORPLAN_INPUTS ?= $(NETLIST_BUILD)/synth.v $(NETLIST_BUILD)/synth.sdc
PLACE_STAGE ?= flow/stages/place.tcl

floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) $(FLOORPLAN_STAGE) $(STAGE_FILES) FORCE
	$(call update-stamp,$(CONFIG))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run-stage,floorplan,$(FLOORPLAN_STAGE))

place: $(BUILD)/3_place.odb

$(STAMPS)/place: $(BUILD)/2_floorplan.odb $(PLACE_STAGE) $(STAGE_FILES) FORCE
	$(call update-stamp,$(CONFIG))

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(STAMPS)/place
	$(call run-stage,place,$(PLACE_STAGE))

cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts: $(BUILD)/3_place.odb flow/stages/cts.tcl flow/$(CONFIG)/clock.tcl $(STAGE_FILES) FORCE
	$(call update-stamp,$(CONFIG) $(CTS_FLAGS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run-stage,cts)

route: $(BUILD)/5_route.odb

$(STAMPS)/route: $(BUILD)/4_cts.odb flow/stages/route.tcl $(STAGE_FILES) FORCE
	$(call update-stamp,$(CONFIG))

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run-stage,route)

eco: $(BUILD)/5_eco.odb

# A configuration may bring its own ECO and finishing stages
ECO_STAGE ?= flow/stages/eco.tcl
ECO_INPUTS ?= $(BUILD)/5_route.odb flow/stages/eco.tcl flow/$(CONFIG)/eco.tcl $(PNR_ROUTED_REPAIR)
FINISH_STAGE ?= flow/stages/finish.tcl

$(STAMPS)/eco: $(ECO_INPUTS) $(STAGE_FILES) FORCE
	$(call update-stamp,$(CONFIG))

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(call run-stage,eco,$(ECO_STAGE))

finish: $(BUILD)/6_final.gds $(BUILD)/6_final.png $(BUILD)/6_density.png

$(STAMPS)/finish: $(BUILD)/5_eco.odb $(FINISH_STAGE) $(STAGE_FILES) FORCE
	$(call update-stamp,$(CONFIG))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/finish
	$(call run-stage,finish,$(FINISH_STAGE))

# Merge the kit's cell layouts into the routed layout, and draw it
PYTHON_EXE ?= python3

$(STAMPS)/gds: $(BUILD)/6_final.def scripts/merge_gds.py FORCE
	$(call update-stamp,$(PLATFORM_DIR))

$(BUILD)/6_final.gds: $(STAMPS)/gds
	@echo "gds: merging the cell layouts into $@"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/6_final.def --platform $(PLATFORM_DIR) --out $@ \
		2>&1 | tee $(LOGS)/gds.log

$(BUILD)/6_final.png: $(BUILD)/6_final.def scripts/layout_picture.tcl scripts/read_layout.tcl
	@echo "picture: drawing $@"
	@LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_splash -threads 2 scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

$(BUILD)/6_density.png: $(BUILD)/6_final.def scripts/density_picture.tcl scripts/read_layout.tcl
	@echo "picture: drawing $@"
	@DENSITY_DEF=$(BUILD)/6_final.def DENSITY_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_splash -threads 2 scripts/density_picture.tcl > $(LOGS)/density.log 2>&1

# Flow for CI, from synthesis through placement: the checks of the placed
# layout, and its early sign-off, which can run beside the next outline's
# flow

.PHONY: ci-flow-checks ci-early

ci-flow: ci-flow-checks ci-early
	@echo "ci-flow: passed"

ci-flow-checks: place equiv-place
	@echo "ci-flow: searching the layout logs of $(CONFIG)"
	@if grep -E -H '$(PNR_FAULTS)' $(LOGS)/floorplan.log $(LOGS)/place.log $$(ls $(BUILD)/reports/* 2>/dev/null); then \
		echo "ci-flow: failed on the lines above"; exit 1; fi
	@echo "ci-flow: floorplan, scan and threshold targets"
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) $(PNR) $(PNR_FLAGS) scripts/slvt_share.tcl 2>&1 | tee $(LOGS)/slvt_share.log
	@echo "ci-flow: the floorplan check must fail on a damaged copy"
	@if LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_EDIT=tests/cases/check_floorplan_bad.tcl \
		$(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "ci-flow: the floorplan check passed a damaged layout"; exit 1; fi
	@grep -E '^check: (MISS|FAIL)' $(LOGS)/check_floorplan_bad.log
	$(MAKE) held-fields CHECK_NETLIST=$(BUILD)/3_place.v

ci-early: place
	@echo "ci-early: early sign-off of the placed design of $(CONFIG)"
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place.def --out $(BUILD)/signoff-early

# Run the benches of the release and of the two patched copies side by
# side, with four threads each, which is the twelve that two benches took
.PHONY: ci-bench ci-flows

ci-bench:
	$(MAKE) -j 3 --output-sync=target bench bench-peak bench-metal NUM_THREADS=4

# The flows: each outline's placement starts as soon as the one it starts
# from is placed, and the early sign-offs and the proofs run beside them
ci-flows:
	$(MAKE) -j 4 --output-sync=target peak-patches-bad metal-patches-bad held-fields-bad ci-flow ci-flow-fast ci-flow-shrink \
		ci-early-shrink ci-outline-shrink ci-flow-peak ci-early-peak ci-flow-metal ci-early-fast

# The benches run beside the flows. The patched copies, which both read,
# are made first.
ci:
	$(MAKE) base-src peak-src metal-src fast-src
	$(MAKE) -j 2 --output-sync=target ci-bench ci-flows

# Sign-off, testbench and models

bench: $(BASE_SRC)/.applied
	signoff run signoff/lht.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out build/signoff-bench

model:
	model/run.sh

# The whole sign-off of the four outlines. Each is taken to GDS, judged by
# the sign-off command and then by the own checks of its final netlist and
# layout, and given its views. The layouts are built one after the other,
# each at NUM_THREADS and each by a make call of one job, as in release 1.1,
# so that they repeat byte for byte. Each outline is judged while the next
# ones are built, and two judgements may run side by side, each with
# SIGNOFF_JOBS cores. The views, which no judgement reads, are made in two
# lanes of their own, one outline at a time in each, each with VIEW_JOBS jobs
# (the three corners' timing models side by side). A judgement or view set that
# fails does not stop the others, and the status of each is printed at the
# end. SIGNOFF_FLAGS can add --record and --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
VIEW_JOBS ?= 3
SIGNOFF_CONFIGS := lht lht_shrink lht_shrink_peak lht_shrink_peak_metal lht_fast
SIGNOFF_STATUS := build/signoff/status

# The target that judges each outline
signoff-judge-target = $(if $(filter lht lht_shrink,$1),signoff-outline,$(if $(filter lht_shrink_peak,$1),signoff-peak,\
	$(if $(filter lht_shrink_peak_metal,$1),signoff-metal,compare-pins-chip signoff-fast-judge)))

# The layouts in order; each outline's views after its layout and the views
# before it in their lane ($4); its judgement after its layout and the
# judgement two places before it
define signoff-outline-rules
.PHONY: signoff-layout-$1 signoff-views-$1 signoff-judge-$1
signoff-layout-$1: $(if $2,signoff-layout-$2)
	@echo "signoff: building $1 from $$$$(date -u +%H:%M)"
	$$(MAKE) -j 1 CONFIG=$1 BUILD=build/$1 finish equiv $(if $(filter lht_shrink_peak_metal,$1),build/$1/reports/start_timing.rpt)
	@echo "signoff: $1 built at $$$$(date -u +%H:%M)"

signoff-views-$1: signoff-layout-$1 $(if $4,signoff-views-$4)
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "signoff: views of $1 from $$$$(date -u +%H:%M)"
	@if $$(MAKE) -j $$(VIEW_JOBS) CONFIG=$1 BUILD=build/$1 views; then echo pass > $(SIGNOFF_STATUS)/$1.views; \
		else echo fail > $(SIGNOFF_STATUS)/$1.views; fi
	@echo "signoff: views of $1 made at $$$$(date -u +%H:%M): $$$$(cat $(SIGNOFF_STATUS)/$1.views)"

signoff-judge-$1: signoff-layout-$1 $(if $3,signoff-judge-$3)
	@mkdir -p $(SIGNOFF_STATUS)
	@echo "signoff: judging $1 from $$$$(date -u +%H:%M)"
	@if $$(MAKE) -j 1 CONFIG=$1 BUILD=build/$1 $(call signoff-judge-target,$1) SIGNOFF_JOBS=$$(SIGNOFF_JOBS) \
		SIGNOFF_FLAGS="$$(SIGNOFF_FLAGS)" SIGNOFF_VIEWS=; then echo pass > $(SIGNOFF_STATUS)/$1; else echo fail > $(SIGNOFF_STATUS)/$1; fi
	@echo "signoff: $1 judged at $$$$(date -u +%H:%M): $$$$(cat $(SIGNOFF_STATUS)/$1)"
endef
$(eval $(call signoff-outline-rules,lht,,))
$(eval $(call signoff-outline-rules,lht_shrink,lht,))
$(eval $(call signoff-outline-rules,lht_shrink_peak,lht_shrink,lht,lht))
$(eval $(call signoff-outline-rules,lht_shrink_peak_metal,lht_shrink_peak,lht_shrink,lht_shrink))

# lht_fast is laid out from the start, beside the others. It is judged after
# the peak outline, so that two judgements run at most, and once lht and
# lht_shrink are laid out, since its pins are compared with theirs.
$(eval $(call signoff-outline-rules,lht_fast,,lht_shrink_peak,lht_shrink_peak))
signoff-judge-lht_fast: signoff-layout-lht_shrink

.PHONY: signoff signoff-outline signoff-all signoff-fast

# The 1 GHz grade alone, with its views
signoff-fast:
	$(MAKE) CONFIG=lht_fast BUILD=build/lht_fast signoff-fast-judge

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@start=$$(date +%s); $(MAKE) -j 6 --output-sync=target signoff-all; \
		echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
		result=$$(cat $(SIGNOFF_STATUS)/$$config 2>/dev/null || echo "not judged"); \
		views=$$(cat $(SIGNOFF_STATUS)/$$config.views 2>/dev/null || echo "not made"); \
		echo "signoff: $$config $$result, views $$views"; \
		[ "$$result" = pass ] && [ "$$views" = pass ] || status=1; \
	done; exit $$status

signoff-all: $(addprefix signoff-judge-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-views-,$(SIGNOFF_CONFIGS))

signoff-outline: finish equiv $(SIGNOFF_VIEWS)
	signoff run signoff/$(CONFIG).toml -D layout=$(BUILD) --out build/signoff/$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
	@LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_CHECK_DB=$(BUILD)/6_final.odb $(PNR) $(PNR_FLAGS) scripts/slvt_share.tcl

# Utilization by the plan's definition: the cells of the netlist that the
# outline implements, every flop counted as a scan flop, over the core
# outside the macros
.PHONY: utilization
UTIL_NETLIST ?= $(NETLIST_BUILD)/synth.v

utilization: $(BUILD)/6_final.def
	@LHT_UTIL_NETLIST=$(UTIL_NETLIST) LHT_UTIL_DEF=$< $(PNR) $(PNR_FLAGS) scripts/plan_utilization.tcl 2>&1 \
		| tee $(LOGS)/utilization.log | grep -E '^utilization'

# Own checks of the netlist: scan shift and four-state reset simulations
.PHONY: checks scan-shift xstate
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_place.v)
CHECK_DIR ?= $(BUILD)/checks
CHECK_ENV = LHT_BUILD=$(BUILD) LHT_SIMULATE=$(SIM_GATES) SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" NUM_THREADS=$(NUM_THREADS)

checks: scan-shift xstate held-fields

scan-shift:
	$(CHECK_ENV) scripts/scan_shift_sim.sh $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift

xstate:
	$(CHECK_ENV) scripts/xstate_sim.sh $(CHECK_NETLIST) $(CHECK_DIR)/xstate

# No path from ahb_hresetn may reach the slave's held fields, which a fabric
# reset that meets their registers and the request register at different
# edges would otherwise keep from loading under a rising request
.PHONY: held-fields held-fields-bad
HELD_BAD := build/held_fields_bad

held-fields:
	@mkdir -p $(CHECK_DIR)
	@LHT_CHECK_NETLIST=$(CHECK_NETLIST) LHT_LIBERTY="$(LIBERTY)" $(PNR) $(PNR_FLAGS) scripts/held_fields.tcl \
		2>&1 | tee $(CHECK_DIR)/held_fields.log

# The check must fail on a netlist of the release sources, whose held fields
# load on request_rise & ahb_hresetn
$(HELD_BAD)/synth.v: $(wildcard rtl/*) design.json $(SDC_FILES) $(SYNTH_SCRIPT)
	@echo "held fields: synthesizing the release sources"
	@mkdir -p $(HELD_BAD)/logs
	@LHT_BUILD=$(HELD_BAD) LHT_PLATFORM=$(PLATFORM_DIR) LHT_THRESHOLDS="$(THRESHOLDS)" LHT_THREADS=$(NUM_THREADS) \
		LHT_TOP=$(TOP) LHT_SDC=constraints/lht_func.sdc \
		LHT_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
		$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_FLAGS) > $(HELD_BAD)/logs/synth.log 2>&1

held-fields-bad: $(HELD_BAD)/synth.v
	@echo "held fields: the check must fail on the release sources"
	@if LHT_CHECK_NETLIST=$< LHT_LIBERTY="$(LIBERTY)" $(PNR) $(PNR_FLAGS) scripts/held_fields.tcl \
		> $(HELD_BAD)/check.log 2>&1; then echo "held fields: the check passed the release sources"; exit 1; fi
	@grep -E '^held fields: FAIL' $(HELD_BAD)/check.log

clean:
	rm -rf $(BUILD) build/signoff-bench
