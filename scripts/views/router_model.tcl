# Router's timing model of one corner

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lht setup.tcl]
source $::env(LHT_TIMING_MODEL)
set views_dir $::env(LHT_VIEWS)
set corner $::env(LHT_VIEW_CORNER)

# Read this corner's libraries alone
# With several corners in one session the fast model takes the slow
# clock-to-output. The SRAM has one view for all corners.
foreach liberty $liberty_files {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $liberty]
}
read_db $build_dir/6_final.odb
read_spef $views_dir/${top}_$corner.spef

# Read the functional constraints without set_driving_cell
set ::clock_tree_built 1
read_sdc $views_dir/work/func_model.sdc
set_propagated_clock [all_clocks]

# Write the model that model.tcl takes as its template
# It is also kept as the model that release 1.0 delivered.
write_router_model ${top}_$corner $top $views_dir/work/${top}_${corner}_router.lib
puts "router_model: ${top}_${corner}_router.lib written"
