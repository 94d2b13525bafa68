# Final views and timing reports, shared by the finishing stages

# Write the final database, DEF and netlist
proc write_final_views {} {
  global build_dir
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
}

# Time the final layout on extracted parasitics, setup at the slow corner and
# hold at the fast one
proc report_final_timing {} {
  global build_dir platform_dir report_dir
  annotate_corners finish $build_dir/6_final.spef $platform_dir/rcx_patterns.rules
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 1 > $report_dir/6_final_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/6_final_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
}

# Write and print the summary of slacks and area
proc report_final_summary {} {
  global report_dir
  report_worst_slack -max -digits 1 > $report_dir/6_final_summary.rpt
  report_tns -digits 1 >> $report_dir/6_final_summary.rpt
  report_worst_slack -min -digits 1 >> $report_dir/6_final_summary.rpt
  report_design_area >> $report_dir/6_final_summary.rpt
  puts [read [set file [open $report_dir/6_final_summary.rpt]]][close $file]
}
