#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
netlist=${1:+$(realpath -m "$1")}
work=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/.."

# Netlist, work folder, stitch record and simulator hook
chains=9
build=${LHT_BUILD:-build/lht}
if [ -z "$netlist" ]; then
    netlist=$build/6_final.v
    [ -f "$netlist" ] || netlist=$build/3_place.v
fi
work=${work:-$build/checks/scan_shift}
record=${LHT_SCAN_RECORD:-$(dirname "$netlist")/logs/place.log}
simulate=${LHT_SIMULATE:-tools/simulate_gates.sh}
failures=0

fail() {
    echo "scan shift: $*"
    failures=$((failures + 1))
}

give_up() {
    echo "scan shift: $*"
    echo "scan shift: FAIL"
    exit 1
}

echo "scan shift: netlist $netlist"
[ -f "$netlist" ] || give_up "no netlist at $netlist"

# Prepare the netlist, the port declarations and the file list
echo "scan shift: mapping LVT and SLVT cells to the RVT models"
scripts/gate_sim_setup.sh "$netlist" "$work" tests/cases/scan_shift_tb.sv \
    "clk hclk rst_n ahb_hresetn scan_en scan_mode scan_in scan_out" || give_up "cannot prepare $work"

# Trace the chains through the netlist
echo "scan shift: tracing the chains in the netlist"
tclsh scripts/scan_chain_trace.tcl "$netlist" $chains > "$work/chains.txt" || give_up "the trace of the netlist failed"
cat "$work/chains.txt"
read -r total <<< "$(awk '/scan flops in/ { print $3 }' "$work/chains.txt")"
read -r placed <<< "$(awk '/scan flops are on a chain/ { print $3 }' "$work/chains.txt")"
[ -n "$total" ] && [ "$total" -gt 0 ] || give_up "no scan flops in $netlist"
[ "$placed" = "$total" ] || fail "$((total - placed)) of $total scan flops are on no chain"

# Compare the traced chains with the lengths that the stitch logged, which the simulation then expects
declare -a expected
for ((chain = 0; chain < chains; chain++)); do
    traced=$(awk -v chain=$chain '$1 == "chain" && $2 == chain && $3 == "length" { print $4 }' "$work/chains.txt")
    inversions=$(awk -v chain=$chain '$1 == "chain" && $2 == chain && $3 == "length" { print $6 }' "$work/chains.txt")
    recorded=""
    if [ -f "$record" ]; then
        recorded=$(awk -v chain=$chain '/^scan stitch: chain / && $4 == chain { length_seen = $6 } END { print length_seen }' "$record")
    fi
    if [ -z "$traced" ]; then
        fail "chain $chain is broken in the netlist"
    elif [ $((traced % 2)) != "$inversions" ]; then
        fail "chain $chain has $inversions inversions over $traced flops; the stitch should add none"
    fi
    if [ -n "$recorded" ]; then
        [ -z "$traced" ] || [ "$traced" = "$recorded" ] || fail "chain $chain has $traced flops, the stitch recorded $recorded"
        expected[chain]=$recorded
    elif [ -n "$traced" ]; then
        expected[chain]=$traced
    else
        give_up "no length for chain $chain, neither traced nor in $record"
    fi
done
if [ -f "$record" ]; then
    echo "scan shift: lengths from the stitch record $record: ${expected[*]}"
else
    echo "scan shift: no stitch record at $record, lengths from the netlist: ${expected[*]}"
fi

# Shift a walking one and a pseudo-random sequence through every chain
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
    plusargs+=("+length$chain=${expected[chain]}")
done
echo "scan shift: simulating, log in $work/sim.log"
"$simulate" "$work/files.f" scan_shift_tb 1 "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep '^scan shift:' "$work/sim.log"
if [ $status -ne 0 ]; then
    grep -v "^scan shift:" "$work/sim.log" | grep -i -m 5 "error"
    fail "the simulation ended with exit code $status"
elif ! grep -q '^scan shift: PASS' "$work/sim.log"; then
    fail "the simulation gave no pass"
fi

if [ $failures -gt 0 ]; then
    echo "scan shift: FAIL, $failures problems"
    exit 1
fi
echo "scan shift: PASS"
