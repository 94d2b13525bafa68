# Talakmau-LHT synthesis

set build $env(LHT_BUILD)
set libraries $env(LHT_PLATFORM)/lib/NLDM
file mkdir $build/reports

# Read the slow corner, base threshold first and the SRAM last
foreach threshold $env(LHT_THRESHOLDS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $libraries/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*]
    }
}
read_liberty [glob $libraries/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $libraries/fakeram_256x64.lib

# Read RVT only for the port driver of the constraints, and keep it out of the netlist
set_dont_use *_ASAP7_75t_R

# Bar the small cells that the platform leaves out of layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Bar registers without an SDFH twin, since placement swaps every flop for a scan flop
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN*_* DHLx*_* DLLx*_* SDF*_*}

# Bar inferred clock gates; the wrappers instantiate their own
set_dont_use {ICG*_*}

# Bar the cells that an outline keeps out of its netlist
if {[info exists ::env(LHT_DONT_USE)] && $::env(LHT_DONT_USE) ne ""} {
    set_dont_use $::env(LHT_DONT_USE)
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set_thread_count $env(LHT_THREADS)

# Read the design and its functional constraints
read_rtl -top $env(LHT_TOP) {*}$env(LHT_RTL)
read_sdc -read_dir /opt/signoff $env(LHT_SDC)

# Take the clocks as ideal, since port budgets count from the mean arrival at the registers
set_clock_latency 0 [all_clocks]

# Build
file delete -force $build/stages
set options [expr {[info exists ::env(LHT_SYNTH_OPTIONS)] ? $::env(LHT_SYNTH_OPTIONS) : {}}]
synthesize -effort high {*}$options -stages $build/stages
write_netlist $build/synth.v

# Report
report_results > $build/reports/synth_results.txt
report_estimate -path_count 4 > $build/reports/synth_estimate.txt
report_checks -path_count 50 > $build/reports/synth_checks.txt
report_cell_usage -flat > $build/reports/synth_cells.txt

# Count cells and area by threshold
set counts [dict create L 0 SL 0]
set areas [dict create L 0.0 SL 0.0]
set macros 0
set macro_area 0.0
set async_flops {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
        dict incr counts $flavour
        dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
    } else {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    }
    if {[string match DFFASR* $master]} {
        lappend async_flops [get_full_name $cell]
    }
}
set cells 0
set cell_area 0.0
dict for {flavour count} $counts {
    incr cells $count
    set cell_area [expr {$cell_area + [dict get $areas $flavour]}]
}
set lines [list \
    "standard_cells $cells" \
    [format "standard_cell_area_um2 %.1f" $cell_area] \
    "macros $macros" \
    [format "macro_area_um2 %.1f" $macro_area]]
dict for {flavour count} $counts {
    lappend lines [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
lappend lines [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
lappend lines "async_reset_flops [llength $async_flops]"
set summary [open $build/reports/synth_summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

# Warn when SLVT passes the quarter of the cells that the project allows
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > 25.0} {
    puts [format "Warning: SLVT is %.1f%% of the cells, over the 25%% allowed" $slvt_share]
}

# Allow asynchronous reset flops in the core reset synchronizer alone, which scan leaves plain
foreach name $async_flops {
    if {![string match u_reset_sync.* $name]} {
        puts "Error: $name has an asynchronous reset and no scan twin"
        exit 1
    }
}
