#!/usr/bin/env bash
# Gate-level simulation setup
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 NETLIST WORK TESTBENCH 'PORTS THE TESTBENCH DECLARES'" >&2
    exit 2
fi
netlist=$1
work=$2
testbench=$3
driven=$4
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$work"

# Map LVT and SLVT cells to the kit's RVT models, which have the same function
sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)S?L /\1R /' "$netlist" > "$work/netlist.v"

# Declare the ports that the testbench leaves out, inputs held at 0
awk -v driven=" $driven " '
    /^module lht[ (]/ { inside = 1 }
    inside && /^ *(input|output) / {
        line = $0
        sub(/;.*/, "", line)
        count = split(line, words, " ")
        name = words[count]
        range = (count == 3) ? words[2] " " : ""
        if (index(driven, " " name " ") > 0) next
        if (words[1] == "input") print "  logic " range name " = '"'"'0;"
        else print "  wire " range name ";"
    }
    inside && /^ *wire / { exit }
' "$netlist" > "$work/lht_ports.svh"
if [ ! -s "$work/lht_ports.svh" ]; then
    echo "gate sim: no ports of module lht in $netlist" >&2
    exit 1
fi

# List the sources
{
    echo "+incdir+$work"
    echo "$work/netlist.v"
    ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells/empty.v"
    echo tb/fakeram_256x64.sv
    echo "$testbench"
} > "$work/files.f"
