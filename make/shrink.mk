# Shrunk outline

# lht_shrink starts from a layout of lht, by default its closing one
SHRINK_START ?= build/lht/6_final.odb
SHRINK_BUILD ?= build/lht_shrink
PIN_STAGE ?= 6_final

ifeq ($(CONFIG),lht_shrink)

FLOORPLAN_STAGE := flow/lht_shrink/floorplan.tcl
FLOORPLAN_INPUTS := $(SHRINK_START) $(NETLIST_BUILD)/synth.sdc
PLACE_STAGE := flow/lht_shrink/place.tcl

$(BUILD)/2_floorplan.odb: export LHT_START = $(SHRINK_START)

# Every stage reads lht's setup, and the clock and ECO stages its scripts
$(addprefix $(BUILD)/stamps/,floorplan place cts route eco finish): flow/lht/setup.tcl
$(BUILD)/stamps/cts: flow/lht/clock.tcl
$(BUILD)/stamps/eco: flow/lht/eco.tcl

# Bring lht's own layout up to date when the shrink starts from it
ifeq ($(patsubst %/,%,$(dir $(SHRINK_START))),build/lht)
$(SHRINK_START): FORCE
	$(MAKE) CONFIG=lht BUILD=build/lht $@
endif

# Compare the pins with lht's in the chip frame
.PHONY: compare-pins compare-pins-bad

compare-pins: $(BUILD)/$(PIN_STAGE).def
	@echo "compare-pins: $(BUILD)/$(PIN_STAGE).def against $(SHRINK_START:.odb=.def)"
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) scripts/compare_pins.py $(SHRINK_START:.odb=.def) $(BUILD)/$(PIN_STAGE).def \
		2>&1 | tee $(LOGS)/compare_pins.log

# The comparison must fail on a copy with an east pin moved and two south pins swapped
compare-pins-bad: $(BUILD)/$(PIN_STAGE).def
	@echo "compare-pins-bad: the comparison must fail on a damaged copy"
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) tests/cases/compare_pins_bad.py $(BUILD)/$(PIN_STAGE).def $(BUILD)/compare_pins_bad.def
	@if $(PYTHON_EXE) scripts/compare_pins.py $(SHRINK_START:.odb=.def) $(BUILD)/compare_pins_bad.def \
		> $(LOGS)/compare_pins_bad.log 2>&1; then \
		echo "compare-pins-bad: the comparison passed a damaged layout"; exit 1; fi
	@grep -E '^pins: (MOVED|FAIL)' $(LOGS)/compare_pins_bad.log

signoff-outline: compare-pins

else

# CI for the shrink, from lht's placed layout, and the shrink's early
# sign-off once it is placed
.PHONY: ci-flow-shrink ci-early-shrink

SHRINK_CI = $(MAKE) CONFIG=lht_shrink BUILD=$(SHRINK_BUILD) SHRINK_START=$(BUILD)/3_place.odb PIN_STAGE=3_place

ci-flow-shrink: ci-flow-checks
	$(SHRINK_CI) ci-flow-checks compare-pins compare-pins-bad

ci-early-shrink: ci-flow-shrink
	$(SHRINK_CI) ci-early

endif
