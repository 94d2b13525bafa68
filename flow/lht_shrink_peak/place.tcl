# Peak ECO placement check

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/place_reports.tcl

# Read the placed change
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $dont_use_until_recovery]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the legality of every cell, start cells included
check_placement -verbose

# Time the placed change
report_placement $report_dir $search_endpoints

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
