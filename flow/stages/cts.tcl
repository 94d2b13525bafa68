# Clock tree stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lib/port_buffers.tcl
source $flow_root/lib/limits.tcl

# Read the placement at the slow and fast corners
read_stage_design $build_dir/3_place.odb -corners both -constraints ideal -routing_layers 1

# Build the trees and hang the SRAMs on them. The cells are kept out of use
# only after the tree, because the tree builder moved logic cells by up to
# 50 um when they were kept out before it.
source $flow_root/$config/clock.tcl
set_dont_use [concat $dont_use_cells $dont_use_until_recovery]

# Read the constraints again, so that the port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/4_cts_skew_before_repair.rpt
report_checks -path_delay max -corner slow -digits 1 > $report_dir/4_cts_setup_before_repair.rpt
report_checks -path_delay min -corner fast -digits 1 > $report_dir/4_cts_hold_before_repair.rpt

# Repair setup, then hold with a margin for routing, at both corners
set hold_margin 10
repair_limits
repair_timing -setup {*}$setup_repair_moves
repair_port_buffers

# Pad hold with the delay cells, which need far fewer cells than buffers on
# the scan paths between branches of the tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Report the tree and the timing at both corners
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/4_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/4_cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/4_cts_hold.rpt
report_worst_slack -max -digits 1 > $report_dir/4_cts_summary.rpt
report_tns -digits 1 >> $report_dir/4_cts_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/4_cts_summary.rpt
report_design_area >> $report_dir/4_cts_summary.rpt
puts [read [set file [open $report_dir/4_cts_summary.rpt]]][close $file]

write_db $build_dir/4_cts.odb
