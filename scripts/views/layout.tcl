# Block abstract, netlist and parasitics

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lht setup.tcl]
set views_dir $::env(LHT_VIEWS)

read_db $build_dir/6_final.odb

# Write the abstract before extraction, which drops the router's patches.
# Shapes are kept in detail within 1 um of the edge, and the rest is closed.
write_abstract_lef -edge_detail 1 $views_dir/work/abstract.lef

# Leave fillers and taps out of the netlist, since they have no logic and the GDS holds them
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/$top.v

# Extract as the finishing stage does. M8 and M9 get the rules' resistance,
# which the LEF lacks and the extractor would otherwise guess from their sizes.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/work/$top.spef
