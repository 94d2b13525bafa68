# Metal revision: final views and timing

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lht_shrink_peak_metal/timing.tcl

# The rows are filled already, and no cell changes
read_stage_design $build_dir/5_eco.odb -corners both -constraints propagated
check_placement -verbose
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Time the final layout, setup at the slow corner and hold at the fast one
annotate_corners finish $build_dir/6_final.spef $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt

# Time the paths through the patch at both corners
set patch_pins [get_pins -of_objects [get_nets unmapped_*]]
report_checks -path_delay max -corner slow -through $patch_pins -digits 1 > $report_dir/6_final_patch_setup.rpt
report_checks -path_delay min -corner fast -through $patch_pins -digits 1 > $report_dir/6_final_patch_hold.rpt
report_clock_slacks $report_dir/6_final_timing.rpt

# Summarize
report_worst_slack -max -digits 1 > $report_dir/6_final_summary.rpt
report_tns -digits 1 >> $report_dir/6_final_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_final_summary.rpt
report_design_area >> $report_dir/6_final_summary.rpt
puts [read [set file [open $report_dir/6_final_summary.rpt]]][close $file]
