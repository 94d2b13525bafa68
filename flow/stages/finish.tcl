# Finishing stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lib/final_reports.tcl

# Read the routed design at the slow and fast corners
read_stage_design $build_dir/5_eco.odb -corners both -constraints propagated

# Fill every gap in the rows and tie the fillers to the supplies. The fillers
# of every threshold are offered, because the placer matches each gap's
# implant to its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write the final views before extraction, which drops the router's patches
write_final_views

# Time the final layout on extracted parasitics
report_final_timing
report_clock_skew -digits 1 > $report_dir/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/6_final_skew.rpt
report_clock_latency -digits 1 > $report_dir/6_final_latency.rpt

# List the endpoints within 100 ps of failing setup, for the comparison with sign-off's extraction
set endpoints [open $report_dir/6_final_endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  puts $endpoints "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $endpoints

report_final_summary
