# Shrink placement stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]

# Read the floorplan
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $dont_use_until_recovery]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the squeezed cells from where they stand. The chains keep their
# order, so the placer starts from lht's placement rather than afresh, and
# the scan enable keeps its own tree.
set place_density 0.70
set scan_enable_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -incremental -density $place_density
unset_dont_touch $scan_enable_net

# Repair slew, load and setup before legalizing
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the grid, now that every cell stands on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Time the placed design at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
  > $report_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
set search_pins [get_pins -quiet [lmap pattern $search_endpoints {string cat $pattern /D}]]
if {[llength $search_pins] > 0} {
  report_checks -path_delay max -to $search_pins -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/3_place_search.rpt
}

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

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
