# Routing stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lib/port_buffers.tcl
source $flow_root/lib/limits.tcl

# Read the clock tree at the slow and fast corners
read_stage_design $build_dir/4_cts.odb -corners both -constraints propagated \
  -dont_use [concat $dont_use_cells $dont_use_until_recovery] -routing_layers 1

# Route globally on the signal layers, below the supply straps on M8 and M9
global_route -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

# Judge the global routes before detailed routing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/5_global_route_summary.rpt
report_tns -digits 1 >> $report_dir/5_global_route_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_global_route_summary.rpt
puts [read [set file [open $report_dir/5_global_route_summary.rpt]]][close $file]

# Repair what the global routes broke, and route the changed nets again
global_route -start_incremental
repair_limits
repair_timing -setup {*}$setup_repair_moves {*}$route_setup_args
repair_port_buffers
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 \
  > $report_dir/5_global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 \
  > $report_dir/5_global_route_hold.rpt
report_worst_slack -max -digits 1 >> $report_dir/5_global_route_summary.rpt
report_tns -digits 1 >> $report_dir/5_global_route_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_global_route_summary.rpt

# Check antennas. ASAP7's technology LEF has no antenna rules, so nothing is expected here.
check_antennas -report_file $report_dir/5_route_antennas.rpt

# Route in detail and count the violations left
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^\s*violation type} [read [set file [open $report_dir/5_route_drc.rpt]]]]
close $file
puts "route: $violations violations after detailed routing"

write_db $build_dir/5_route.odb
