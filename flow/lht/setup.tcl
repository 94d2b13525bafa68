# Talakmau-LHT setup

# Locations
set flow_root [file dirname [file dirname [file normalize [info script]]]]
set project_root [file dirname $flow_root]
set config [expr {[info exists ::env(LHT_CONFIG)] ? $::env(LHT_CONFIG) : "lht"}]
set build_dir [expr {[info exists ::env(LHT_BUILD)] ? $::env(LHT_BUILD) : "$project_root/build/$config"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set threads [expr {[info exists ::env(LHT_THREADS)] ? $::env(LHT_THREADS) : 4}]
set_thread_count $threads

# Netlist and constraints
set top lht
set netlist [expr {[info exists ::env(LHT_NETLIST)] ? $::env(LHT_NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(LHT_SDC)] ? $::env(LHT_SDC) : "$build_dir/synth.sdc"}]

# Libraries at the slow corner
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L SL R} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set liberty_files {}
foreach flavor {LVT SLVT RVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend liberty_files $lib_dir/asap7sc7p5t_[string map [list % $flavor] $group]
  }
}
lappend liberty_files $lib_dir/fakeram_256x64.lib

# Cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC* DHL* DLL*}

# Keep RVT for leakage recovery after routing
set dont_use_until_recovery {*_ASAP7_75t_R}

# Setup repair by sizing, buffering and threshold swaps, which keep each cell
# of the netlist under its own name for the ECOs that start from the layout
set setup_repair_moves {-sequence "unbuffer,sizeup,swap,buffer,vt_swap"}

# Options of the slew and load repair at the tree and on the global routes,
# and the ports held by case analysis that it lets switch (flow/lib/limits.tcl)
set repair_design_args {}
set repair_design_switching_ports {}

# Options of the setup repair on the global routes beside the moves, and the
# setup slack in ps that the ECO stage aims for on the flow's own extraction
set route_setup_args {}
set eco_setup_margin 2.0

# Input ports whose buffer a setup repair took out get a new one
set port_buffer_repair 1

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layers {M8 M9}

# Sites and physical cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set hold_buffer_cell BUFx2_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set scan_inverter_cell INVx2_ASAP7_75t_L
set scan_enable_buffer_cell BUFx4f_ASAP7_75t_L

# Clock tree cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Clock tree sink clusters: most sinks and widest span in um
set clock_cluster_size 40
set clock_cluster_diameter 60

# Scan
set scan_chains_core 8
set scan_clock_core clk
set scan_clock_fabric hclk
set scan_keep_plain {u_reset_sync.*}
set synchronizer_patterns {*synchronizer.*}

# Overlay search registers, reported on their own
set search_endpoints {u_overlay.s0_* u_overlay.s1_*}

# Read the outline's own settings, where it has them
if {[file exists $flow_root/$config/settings.tcl]} {
  source $flow_root/$config/settings.tcl
}
