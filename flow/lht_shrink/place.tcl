# Shrink placement stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/read_design.tcl
source $flow_root/lib/place_reports.tcl
source $flow_root/lib/port_buffers.tcl

# Read the floorplan
read_stage_design $build_dir/2_floorplan.odb -constraints ideal \
  -dont_use [concat $dont_use_cells $dont_use_until_recovery] -routing_layers 1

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
repair_timing -setup {*}$setup_repair_moves
repair_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the grid, now that every cell stands on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Time the placed design
report_placement $report_dir $search_endpoints

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
