# Team tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

NUM_THREADS ?= 4

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAGS :=
# Options of the synthesis command that an outline may add. The 1 GHz grade
# keeps the best of four draws by the estimate, which its synthesis
# constraints let see the clock gates' early clock (run f08).
SYNTH_OPTIONS ?= $(if $(filter lht_fast,$(CONFIG)),-tries 4)

# Place and route, one stage script a run
PNR_FLAGS := -exit -no_splash -threads $(NUM_THREADS)

# Limits of the clock tree builder of its own: clock pin slew under the 60 ps
# that sign-off allows at TT, and skew within the 5% of the period that port
# registers may stand from the mean arrival
CTS_FLAGS := -max_slew 45 -max_skew 40

# Routed repair of the ECO stage, with the router's own command
PNR_ROUTED_REPAIR := tools/routed_repair.tcl

# Layer range of single nets, for the metal revision's routing
PNR_NET_LAYERS := tools/net_layers.tcl

# Messages of the layout stages that fail CI: an unconstrained endpoint, a
# constraint that matches nothing, an illegal placement or macro, and a supply
# that is not connected
PNR_FAULTS := unconstrained endpoint|\[WARNING STA-[0-9]+\].*(not found|does nothing|is left out)|\[ERROR (DPL|MPL|PPL|PDN|PSM)-|not connected|unconnected

# Simulation
SIM_FLAGS :=

# Gate-level runs: FILELIST TOP SEED [PLUSARG...], from X with cell timing off
SIM_GATES := tools/simulate_gates.sh

# Equivalence: reference from the RTL, job from the template
EQUIV_JOB := tools/eqcheck.job.in
EQUIV_FLAGS :=
EQUIV_BUDGET_S ?= 1800

# Write the reference ($1) from the RTL, without the scan outputs
define equiv-reference
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	--findings $(dir $1)findings.txt -o $1 $(RTL_FILES)
endef

# Copy a netlist ($1 to $2) with the scan outputs turned into plain wires
define equiv-candidate
perl -0pe '$(foreach port,$(SCAN_OUTPUTS),s/(module\s+$(TOP)\s*\(.*?),\s*\\?$(port)\b(.*?\);)/$$1$$2/s; s/\boutput(\s+\[\d+:\d+\])?\s+\\?$(port)\s*;/wire$$1 $(port);/;)' $1 > $2
endef

# Write the job ($1) from the template
comma := ,
quoted = $(subst ' ','$(comma) ',$(foreach word,$1,'$(word)'))
define equiv-job
sed -e "s|@TOP@|$(TOP)|g" \
	-e "s|@LIBERTY@|$(call quoted,$(LIBERTY))|" \
	-e "s|@CLOCKS@|$(call quoted,$(CLOCKS))|" \
	-e "s|@THREADS@|$(NUM_THREADS)|" \
	-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	$(EQUIV_JOB) > $1
endef
