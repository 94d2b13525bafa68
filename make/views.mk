# views

VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Largest pessimism of the timing model against the block, in ps; it may never be optimistic
VIEW_TOLERANCE ?= 2
# Arcs compared at each corner: late (setup, recovery, the late clock-to-output
# and clock latency) and early (hold, removal, the early ones)
VIEW_COMPARE_ARCS ?= late early

# The router's timing model writer, whose arcs model.tcl remakes
VIEW_MODEL_TOOL := tools/timing_model.tcl
# Threads of each OpenSTA session that times a model. The three corners are
# separate sessions, which make -j 3 runs side by side (about 12 minutes each
# at 6 threads on an idle machine, for lht).
VIEW_THREADS ?= 4

# The constraint views are compared with the block's own timing at this many
# worst endpoints of each clock, for setup at SS and hold at FF
VIEW_ENDPOINTS ?= 10
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(VIEWS)/work/timing_$(mode)_ss.txt $(VIEWS)/work/timing_$(mode)_ff.txt)
VIEW_ENV = LHT_CONFIG=$(CONFIG) LHT_BUILD=$(BUILD) LHT_THREADS=$(NUM_THREADS) LHT_VIEWS=$(VIEWS) LHT_FUNC_SDC=$(FUNC_SDC)
VIEW_LOGS = $(VIEWS)/logs
VIEW_STAMPS := $(BUILD)/stamps

# Fail on a tool's error line in a log ($1)
define check-log
@if grep -E -H '^\[ERROR|^Error|FAIL' $1; then echo "views: $1 has the errors above"; exit 1; fi
endef

# Compare a model with the block where the comparison must fail: the model's
# corner ($1), the block's ($2), the arcs ($3), the report ($4), the log's
# name ($5), a model file in place of the corner's own ($6, or empty), and
# what the model is ($7)
define compare-must-fail
@if LHT_VIEWS=$(VIEWS) LHT_MODEL_CORNER=$1 LHT_BLOCK_CORNER=$2 LHT_VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	$(if $(strip $6),LHT_MODEL_LIB=$(strip $6)) LHT_COMPARE_ARCS="$3" LHT_COMPARE_REPORT=$4 \
	sta -no_init -no_splash -exit scripts/views/compare.tcl > $(VIEW_LOGS)/$5.log 2>&1; then \
	echo "views: the comparison passed $7"; exit 1; fi
@grep -E '^compare: FAIL' $(VIEW_LOGS)/$5.log
endef

.PHONY: views

# Keep the stamps of pattern rules, which make would delete as intermediate files
.SECONDARY: $(addprefix $(VIEW_STAMPS)/views-model-,$(VIEW_CORNERS)) $(addprefix $(VIEW_STAMPS)/views-sdc-,$(VIEW_MODES)) \
	$(addprefix $(VIEW_STAMPS)/views-router-model-,$(VIEW_CORNERS)) \
	$(addprefix $(VIEWS)/work/block_,$(addsuffix .txt,$(VIEW_CORNERS))) \
	$(addprefix $(VIEWS)/work/$(TOP)_,$(addsuffix _router.lib,$(VIEW_CORNERS))) \
	$(patsubst $(VIEWS)/work/timing_%.txt,$(VIEW_STAMPS)/views-timing-%,$(VIEW_TIMING))

views: $(VIEWS)/read_back.pass

# Abstract, netlist and parasitics

$(VIEW_STAMPS)/views-layout: $(BUILD)/6_final.odb scripts/views/layout.tcl scripts/views/abstract.py flow/lht/setup.tcl FORCE
	$(call update-stamp,$(PLATFORM_DIR))

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(addprefix $(VIEWS)/$(TOP)_,$(addsuffix .spef,$(VIEW_CORNERS))) &: $(VIEW_STAMPS)/views-layout
	@echo "views: abstract, netlist and parasitics of $(CONFIG)"
	@mkdir -p $(VIEWS)/work $(VIEW_LOGS)
	@$(VIEW_ENV) $(PNR) $(PNR_FLAGS) scripts/views/layout.tcl 2>&1 | tee $(VIEW_LOGS)/layout.log
	$(call check-log,$(VIEW_LOGS)/layout.log)
	@$(PYTHON_EXE) scripts/views/abstract.py --lef $(VIEWS)/work/abstract.lef --tech-lef $(TECH_LEF) \
		--out $(VIEWS)/$(TOP).lef 2>&1 | tee $(VIEW_LOGS)/abstract.log
	@echo "views: one set of extraction rules, so each corner gets the same parasitics"
	@for corner in $(VIEW_CORNERS); do \
		{ echo "// Corner $$corner. ASAP7 has one set of extraction rules, so every corner has these parasitics."; \
		  cat $(VIEWS)/work/$(TOP).spef; } > $(VIEWS)/$(TOP)_$$corner.spef; \
	done

# Layout

$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp -L $< $@

# Constraints of each mode, written once the tree is built

$(VIEW_STAMPS)/views-sdc-%: $(BUILD)/6_final.odb $(VIEWS)/$(TOP)_ss.spef $(SDC_FILES) scripts/views/constraints.tcl \
		scripts/views/held_gates.tcl FORCE
	$(call update-stamp,$(PLATFORM_DIR))

$(VIEWS)/$(TOP)_%.sdc: $(VIEW_STAMPS)/views-sdc-%
	@echo "views: constraints of the $* mode"
	@$(VIEW_ENV) LHT_VIEW_MODE=$* $(PNR) $(PNR_FLAGS) scripts/views/constraints.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$*.log
	$(call check-log,$(VIEW_LOGS)/sdc_$*.log)

# The block's own timing of each mode (setup at SS, hold at FF): the committed
# constraints read on the routed layout, one corner a session, as the sign-off
# does, with the reference registers of the view's port budgets

$(VIEW_STAMPS)/views-timing-%: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef $(SDC_FILES) \
		$(addprefix $(VIEWS)/$(TOP)_,$(addsuffix .sdc,$(VIEW_MODES))) scripts/views/block_timing.tcl \
		scripts/views/endpoints.tcl scripts/views/held_gates.tcl FORCE
	$(call update-stamp,$(PLATFORM_DIR) $(VIEW_ENDPOINTS))

$(VIEWS)/work/timing_%.txt: $(VIEW_STAMPS)/views-timing-%
	@echo "views: the block's own timing, $(subst _, mode at ,$*)"
	@$(VIEW_ENV) LHT_VIEW_MODE=$(word 1,$(subst _, ,$*)) LHT_VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		LHT_VIEW_ENDPOINTS=$(VIEW_ENDPOINTS) LHT_LIBERTY="$(LIBERTY)" \
		sta -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/views/block_timing.tcl 2>&1 | tee $(VIEW_LOGS)/timing_$*.log
	$(call check-log,$(VIEW_LOGS)/timing_$*.log)

# The functional constraints with their first set_max_delay taken out, on
# which the read-back must fail. It is the crossing bound from the fabric
# registers to the core registers in lht and lht_shrink, and the reverse bound
# in the outlines with spare flops, where the written constraints list that
# one first.
$(VIEWS)/work/$(TOP)_func_damaged.sdc: $(VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	@awk '!done && /^set_max_delay/ { cut = 1 } cut { if ($$0 !~ /\\$$/) { cut = 0; done = 1 } next } { print }' $< > $@
	@if [ $$(grep -c '^set_max_delay' $@) -ne $$(($$(grep -c '^set_max_delay' $<) - 1)) ]; then \
		echo "views: $@ does not lack exactly one set_max_delay"; rm -f $@; exit 1; fi

# Timing model of each corner, from the functional constraints without the
# driving cells. The router writes its own model into work/ as the template
# (release 1.0 delivered it so, its clock-to-output arcs without the derates).
# model.tcl keeps the template's cell and pins and times every arc, and the
# block's rows for the comparison, in OpenSTA from the views alone: the
# netlist, the corner's parasitics and libraries, and these constraints.

# The stamp takes the file's name too, so that the copy is remade when an
# outline names other functional constraints than those it was made from
$(VIEW_STAMPS)/views-func-model-sdc: $(FUNC_SDC) $(SDC_FILES) scripts/inline_sdc.awk FORCE
	$(call update-stamp,$(FUNC_SDC))

$(VIEWS)/work/func_model.sdc: $(VIEW_STAMPS)/views-func-model-sdc
	@mkdir -p $(@D)
	@awk -v drop='^set_driving_cell' -f scripts/inline_sdc.awk $(FUNC_SDC) > $@

$(VIEW_STAMPS)/views-router-model-%: $(BUILD)/6_final.odb $(VIEWS)/$(TOP)_%.spef $(VIEWS)/work/func_model.sdc \
		scripts/views/router_model.tcl $(VIEW_MODEL_TOOL) FORCE
	$(call update-stamp,$(PLATFORM_DIR))

$(VIEWS)/work/$(TOP)_%_router.lib: $(VIEW_STAMPS)/views-router-model-%
	@echo "views: the router's timing model at $*"
	@$(VIEW_ENV) LHT_VIEW_CORNER=$* LHT_TIMING_MODEL=$(VIEW_MODEL_TOOL) $(PNR) $(PNR_FLAGS) scripts/views/router_model.tcl \
		2>&1 | tee $(VIEW_LOGS)/router_model_$*.log
	$(call check-log,$(VIEW_LOGS)/router_model_$*.log)

$(VIEW_STAMPS)/views-model-%: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(VIEWS)/work/func_model.sdc \
		$(VIEWS)/work/$(TOP)_%_router.lib scripts/views/model.tcl scripts/views/liberty.tcl $(VIEW_MODEL_TOOL) FORCE
	$(call update-stamp,$(PLATFORM_DIR) $(LIBERTY))

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/work/block_%.txt &: $(VIEW_STAMPS)/views-model-%
	@echo "views: timing model at $*, timed in OpenSTA from the views"
	@LHT_VIEWS=$(VIEWS) LHT_VIEW_CORNER=$* LHT_LIBERTY="$(LIBERTY)" LHT_TIMING_MODEL=$(VIEW_MODEL_TOOL) \
		sta -no_init -no_splash -exit -threads $(VIEW_THREADS) scripts/views/model.tcl 2>&1 | tee $(VIEW_LOGS)/model_$*.log
	$(call check-log,$(VIEW_LOGS)/model_$*.log)

# The SS model with the hold of a rise at one input 0.5 ps optimistic and the
# setup of a fall there taken out, on which the comparison must fail
$(VIEWS)/work/$(TOP)_ss_damaged.lib: $(VIEWS)/$(TOP)_ss.lib scripts/views/damage_model.tcl scripts/views/liberty.tcl
	@LHT_MODEL_LIB=$< LHT_DAMAGED_LIB=$@ sta -no_init -no_splash -exit scripts/views/damage_model.tcl \
		2>&1 | tee $(VIEW_LOGS)/damage_model.log
	$(call check-log,$(VIEW_LOGS)/damage_model.log)

# Read each view back once, and compare the models with the block

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v \
	$(addsuffix .spef,$(addprefix _,$(VIEW_CORNERS))) \
	$(addsuffix .lib,$(addprefix _,$(VIEW_CORNERS))) \
	$(addsuffix .sdc,$(addprefix _,$(VIEW_MODES))))

$(VIEWS)/read_back.pass: $(VIEW_FILES) $(addprefix $(VIEWS)/work/block_,$(addsuffix .txt,$(VIEW_CORNERS))) \
		$(addprefix $(VIEWS)/work/$(TOP)_,$(addsuffix _router.lib,$(VIEW_CORNERS))) \
		$(VIEW_TIMING) $(VIEWS)/work/$(TOP)_func_damaged.sdc $(VIEWS)/work/$(TOP)_ss_damaged.lib scripts/views/endpoints.tcl \
		scripts/views/read_back.tcl scripts/views/abstract_check.tcl scripts/views/compare.tcl scripts/views/gds_check.py
	@rm -f $@
	@echo "views: reading the abstract back"
	@LHT_VIEWS=$(VIEWS) LHT_TECH_LEF=$(TECH_LEF) openroad -no_init -no_splash -exit scripts/views/abstract_check.tcl \
		2>&1 | tee $(VIEW_LOGS)/read_lef.log
	$(call check-log,$(VIEW_LOGS)/read_lef.log)
	@echo "views: reading the layout back"
	@$(PYTHON_EXE) scripts/views/gds_check.py --gds $(VIEWS)/$(TOP).gds --lef $(VIEWS)/$(TOP).lef --top $(TOP) \
		2>&1 | tee $(VIEW_LOGS)/read_gds.log
	@spefs="$(VIEW_CORNERS)"; for mode in $(VIEW_MODES); do for corner in ss ff; do \
		echo "views: reading the netlist, parasitics and $$mode constraints back at $$corner"; \
		LHT_VIEWS=$(VIEWS) LHT_VIEW_MODE=$$mode LHT_VIEW_CORNER=$$corner LHT_VIEW_SPEFS="$$spefs" \
			LHT_LIBERTY="$(LIBERTY)" LHT_VIEW_BLOCK=$(VIEWS)/work/timing_$${mode}_$$corner.txt \
			LHT_VIEW_TOLERANCE=$(VIEW_TOLERANCE) LHT_VIEW_ENDPOINTS=$(VIEW_ENDPOINTS) \
			LHT_VIEW_REPORT=$(VIEWS)/compare_sdc_$${mode}_$$corner.txt \
			sta -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/views/read_back.tcl \
			2>&1 | tee $(VIEW_LOGS)/read_$${mode}_$$corner.log; \
		spefs=$$corner; \
	done; done
	$(call check-log,$(foreach mode,$(VIEW_MODES),$(VIEW_LOGS)/read_$(mode)_ss.log $(VIEW_LOGS)/read_$(mode)_ff.log))
	@echo "views: the read-back must fail on the functional constraints without one set_max_delay"
	@if LHT_VIEWS=$(VIEWS) LHT_VIEW_MODE=func LHT_VIEW_CORNER=ss LHT_VIEW_SPEFS=ss LHT_LIBERTY="$(LIBERTY)" \
		LHT_VIEW_SDC=$(VIEWS)/work/$(TOP)_func_damaged.sdc LHT_VIEW_BLOCK=$(VIEWS)/work/timing_func_ss.txt \
		LHT_VIEW_TOLERANCE=$(VIEW_TOLERANCE) LHT_VIEW_ENDPOINTS=$(VIEW_ENDPOINTS) \
		LHT_VIEW_REPORT=$(VIEWS)/work/compare_sdc_damaged.txt \
		sta -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/views/read_back.tcl \
		> $(VIEW_LOGS)/read_damaged.log 2>&1; then \
		echo "views: the read-back passed the damaged constraints"; exit 1; fi
	@grep -E '^read_back: FAIL' $(VIEW_LOGS)/read_damaged.log
	@for corner in $(VIEW_CORNERS); do \
		echo "views: timing model against the block at $$corner"; \
		LHT_VIEWS=$(VIEWS) LHT_MODEL_CORNER=$$corner LHT_BLOCK_CORNER=$$corner LHT_VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
			LHT_COMPARE_ARCS="$(VIEW_COMPARE_ARCS)" LHT_COMPARE_REPORT=$(VIEWS)/compare_$$corner.txt \
			sta -no_init -no_splash -exit scripts/views/compare.tcl 2>&1 | tee $(VIEW_LOGS)/compare_$$corner.log; \
	done
	$(call check-log,$(addprefix $(VIEW_LOGS)/compare_,$(addsuffix .log,$(VIEW_CORNERS))))
	@echo "views: the comparison must fail on the fast model against the slow block"
	$(call compare-must-fail,ff,ss,late,$(VIEWS)/work/compare_bad.txt,compare_bad,,a model of the wrong corner)
	@echo "views: the comparison must fail on the model of release 1.0, whose clock-to-output lacks the derates"
	$(call compare-must-fail,ss,ss,$(VIEW_COMPARE_ARCS),$(VIEWS)/work/compare_underated.txt,compare_underated,\
		$(VIEWS)/work/$(TOP)_ss_router.lib,clock-to-output arcs without the derates)
	@grep -q -E '^\S+ +max_clock_to_output .* optimistic$$' $(VIEWS)/work/compare_underated.txt || \
		{ echo "views: the comparison missed the underated clock-to-output"; exit 1; }
	@echo "views: $$(grep -c -E '^\S+ +max_clock_to_output .* optimistic$$' $(VIEWS)/work/compare_underated.txt)" \
		"late clock-to-output arcs of release 1.0's model found optimistic"
	@echo "views: the comparison must fail on the damaged model of SS"
	$(call compare-must-fail,ss,ss,$(VIEW_COMPARE_ARCS),$(VIEWS)/work/compare_damaged.txt,compare_damaged,\
		$(VIEWS)/work/$(TOP)_ss_damaged.lib,the damaged model)
	@grep -q -E '^compare: FAIL: 2 arcs ' $(VIEW_LOGS)/compare_damaged.log || \
		{ echo "views: the comparison did not fail at exactly two arcs of the damaged model"; exit 1; }
	@pin=$$(sed -n 's/^damage_model: pin //p' $(VIEW_LOGS)/damage_model.log); \
	found=$$(awk -v pin="$$pin" '$$1 == pin && (($$2 == "hold" && $$3 == "rise" && $$NF == "optimistic") || \
		($$2 == "setup" && $$3 == "fall" && $$NF == "missing"))' $(VIEWS)/work/compare_damaged.txt | wc -l); \
	if [ -z "$$pin" ] || [ "$$found" -ne 2 ]; then \
		echo "views: the comparison did not find the hold optimistic and the setup missing at '$$pin'"; exit 1; fi; \
	echo "views: the damaged hold and the missing setup at $$pin were found, and no other arc"
	@ls -l $(VIEW_FILES)
	@touch $@
