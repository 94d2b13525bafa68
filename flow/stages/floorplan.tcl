# Floorplan stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/read_design.tcl
source $flow_root/lib/scan_swap.tcl

# Read the design
read_stage_design $netlist -dont_use $dont_use_cells

# Outline, macros, taps, grid, pins and regions
source $flow_root/$config/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Swap the flops for scan flops
scan_swap $scan_keep_plain $scan_cell $scan_inverter_cell scan_en

# Read the constraints on the scan netlist, because the swap renews the flops that they name
read_sdc $sdc_file

# Record the plan figures for the floorplan check
foreach {name value} [list plan_cell_area [planned_cell_area [$block getInsts] $scan_master $scan_keep_plain] \
                           plan_full_height $full_height plan_strip_height $strip_height \
                           plan_channel_width $channel_width plan_macro_halo $macro_halo] {
  odb::dbDoubleProperty_create $block $name $value
}

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_floorplan.odb
