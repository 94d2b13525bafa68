# Placement reports

# Time a placed design at the slow corner, with the derates and uncertainty of
# the constraints, and summarize it
proc report_placement {report_dir search_endpoints} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/3_place_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
  set search_pins [get_pins -quiet [lmap pattern $search_endpoints {string cat $pattern /D}]]
  if {[llength $search_pins] > 0} {
    report_checks -path_delay max -to $search_pins -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/3_place_search.rpt
  }
  # Show that no input reaches the update tags, which must come from registers
  report_checks -path_delay max -from [all_inputs] -to [get_ports {up0_tag* up1_tag*}] -digits 1 \
    > $report_dir/3_place_update_tags.rpt

  set summary [open $report_dir/3_place_summary.rpt w]
  puts $summary "worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  puts $summary "total negative slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
  foreach group {clk hclk} {
    set path [lindex [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      puts $summary "worst slack on $group [format %.1f [get_property $path slack]] ps"
    }
  }
  if {[llength $search_pins] > 0} {
    set path [lindex [find_timing_paths -to $search_pins -group_path_count 1 -sort_by_slack] 0]
    puts $summary "worst slack into the overlay search registers [format %.1f [get_property $path slack]] ps"
  }
  close $summary
  report_design_area
  puts [read [set file [open $report_dir/3_place_summary.rpt]]][close $file]
}
