# Talakmau-LHT functional mode

# Clocks
# A faster grade sets clk_period before it reads this file.
if {![info exists clk_period]} {
    set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Hold scan shift and test mode off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty, derates, port drive and load, crossings
source [file join [file dirname [info script]] lht_common.sdc]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Fetch and predictor, north edge
set north {lk0_* lk1_* up0_* up1_*}
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" $north]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $north]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" $north]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $north]

# Branch unit, south edge
set south {mp_* rt_* bu_*}
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" $south]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $south]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" $south]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $south]

# AHB-Lite slave, west edge
# ahb_hresetn may assert asynchronously and is released by the fabric in step
# with hclk. It is timed as an AHB-Lite input, with the same budget as the
# address phase, for its release.
set_input_delay {*}$fabric -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan ports, east edge, 40% of their clock period
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set fabric_budget [expr {0.4 * [get_property [get_clocks hclk] period]}]
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay {*}$core -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max $fabric_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $fabric_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max $core_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -max $fabric_budget -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en scan_mode}]

# Core reset
# rst_n asserts asynchronously and is released through a two-stage
# synchronizer, so its paths are bounded by one core period and have no hold
# relation to either clock.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Collect the register and SRAM inputs outside the synchronizer
set synchronized_loads {}
foreach pin [all_registers -data_pins] {
    if {![string match u_reset_sync.* [get_full_name $pin]]} {
        lappend synchronized_loads $pin
    }
}

# scan_mode 0 deselects rst_n at the synchronizer bypass, so its paths to these
# inputs are false. Synthesis builds that multiplexer hazard-free, with a
# consensus term that keeps them on the timing graph.
set_false_path -from [get_ports rst_n] -to $synchronized_loads
