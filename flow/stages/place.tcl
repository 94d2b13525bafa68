# Placement stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/read_design.tcl
source $flow_root/lib/port_buffers.tcl
source $flow_root/lib/scan_swap.tcl
source $flow_root/lib/scan_stitch.tcl
source $flow_root/lib/place_reports.tcl

# Read the floorplan
read_stage_design $build_dir/2_floorplan.odb -constraints ideal \
  -dont_use [concat $dont_use_cells $dont_use_until_recovery] -routing_layers 1

# Place globally for the scan order, leaving the scan enable to its own tree
set place_density 0.62
set scan_enable_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -density $place_density
unset_dont_touch $scan_enable_net

# Stitch the chains by location
scan_stitch $scan_chains_core $scan_clock_core $scan_clock_fabric $scan_keep_plain \
  $synchronizer_patterns $scan_enable_buffer_cell 24

# Buffer the ports, so that each switching port meets a cell at the edge.
# Ports under case analysis get no buffer from buffer_ports.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports scan_mode]] \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# Keep every port's single buffer through later repairs, which may remove buffers
foreach port [get_ports *] {
  set cells [get_cells -quiet -of_objects [get_nets -quiet -of_objects $port]]
  if {[llength $cells] == 1 && [string match BUF* [get_property $cells ref_name]]} {
    set_dont_touch $cells
  }
}

# Repair slew, load and setup before legalizing, so that placed timing
# judges the netlist rather than unsized drivers on long wires
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$setup_repair_moves
repair_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# Time the placed design
report_placement $report_dir $search_endpoints

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
