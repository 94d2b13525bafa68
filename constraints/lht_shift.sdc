# Talakmau-LHT scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Hold test mode and shift enable on for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Uncertainty, derates, port drive and load, crossings
source [file join [file dirname [info script]] lht_common.sdc]

# Port budgets against the mean clock arrival, 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set fabric_budget [expr {0.4 * [get_property [get_clocks hclk] period]}]

# Core ports, rst_n included, since test mode takes its synchronizer out of the path
set core_ports {lk0_* lk1_* up0_* up1_* mp_* rt_* bu_* rst_n}
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay {*}$core -max $core_budget [get_ports -filter "direction == input" $core_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_ports]
set_output_delay {*}$core -max $core_budget [get_ports -filter "direction == output" $core_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$core -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Core reset synchronizer
# scan_mode selects rst_n past the synchronizer, so the release of its two
# flops reaches no register in this mode, and their removal check is false.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.*/RESETN}]

# Fabric ports and chain 8
set_input_delay {*}$fabric -max $fabric_budget [get_ports -filter "direction == input" {ahb_* scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" {ahb_* scan_in[8]}]
set_output_delay {*}$fabric -max $fabric_budget [get_ports -filter "direction == output" {ahb_* scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" {ahb_* scan_out[8]}]

# Scan controls reach both domains
set_input_delay {*}$core -max $core_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -max $fabric_budget -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en scan_mode}]
