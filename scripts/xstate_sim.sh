#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
netlist=${1:+$(realpath -m "$1")}
work=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/.."

# Netlist, work folder and simulator hook
build=${LHT_BUILD:-build/lht}
if [ -z "$netlist" ]; then
    netlist=$build/6_final.v
    [ -f "$netlist" ] || netlist=$build/3_place.v
fi
work=${work:-$build/checks/xstate}
simulate=${LHT_SIMULATE:-tools/simulate_gates.sh}
seed=${LHT_SEED:-1}

give_up() {
    echo "xstate: $*"
    echo "xstate: FAIL"
    exit 1
}

echo "xstate: netlist $netlist"
[ -f "$netlist" ] || give_up "no netlist at $netlist"

# Prepare the netlist, the port declarations and the file list
echo "xstate: mapping LVT and SLVT cells to the RVT models"
scripts/gate_sim_setup.sh "$netlist" "$work" tests/cases/xstate_tb.sv \
    "clk hclk rst_n ahb_hresetn scan_en scan_mode scan_in scan_out ahb_hready" || give_up "cannot prepare $work"

# Run from X through both resets, idle and light traffic
echo "xstate: simulating with seed $seed, log in $work/sim.log"
"$simulate" "$work/files.f" xstate_tb "$seed" > "$work/sim.log" 2>&1
status=$?
grep '^xstate:' "$work/sim.log"
if [ $status -ne 0 ]; then
    grep -v '^xstate:' "$work/sim.log" | grep -i 'error' | head -5
    echo "xstate: the simulation ended with exit code $status"
    echo "xstate: FAIL"
    exit 1
fi
if ! grep -q '^xstate: PASS' "$work/sim.log"; then
    echo "xstate: the simulation gave no pass"
    echo "xstate: FAIL"
    exit 1
fi
echo "xstate: PASS"
