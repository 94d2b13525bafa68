# Metal revision: final views and timing

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lib/final_reports.tcl
source $flow_root/lht_shrink_peak_metal/timing.tcl

# The rows are filled already, and no cell changes
read_stage_design $build_dir/5_eco.odb -corners both -constraints propagated
check_placement -verbose
write_final_views

# Time the final layout on extracted parasitics
report_final_timing

# Time the paths through the patch at both corners
set patch_pins [get_pins -of_objects [get_nets {unmapped_* ready_*}]]
report_checks -path_delay max -corner slow -through $patch_pins -digits 1 > $report_dir/6_final_patch_setup.rpt
report_checks -path_delay min -corner fast -through $patch_pins -digits 1 > $report_dir/6_final_patch_hold.rpt
report_clock_slacks $report_dir/6_final_timing.rpt

report_final_summary
