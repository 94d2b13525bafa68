# Talakmau-LHT 1 GHz grade clock trees

source $flow_root/lht/clock.tcl

# Place the spare groups on the peak outline's grid, now that the tree's
# leaves exist, and clock each spare flop from the nearest ungated leaf
source $flow_root/lib/scan_swap.tcl
source $flow_root/lht_shrink_peak/eco_lib.tcl
set db [ord::get_db]
set spare_clock leaf

# Nets are not routed yet, so a net that takes a spare needs no new wiring
proc touch {net} {}

# Skip the largest leaves, as the peak outline's ECO does
set leaves [clock_leaves $block $scan_clock_core]
set leaf_limit 0
foreach net $leaves {
  set leaf_limit [expr {max($leaf_limit, [clock_sinks $net])}]
}
source $flow_root/lht_shrink_peak/spares.tcl
