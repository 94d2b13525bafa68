# Self-contained constraints of one mode

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lht setup.tcl]
set views_dir $::env(LHT_VIEWS)
set mode $::env(LHT_VIEW_MODE)

# Read the routed block at the slow corner with its parasitics
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $build_dir/6_final.odb
read_spef $views_dir/${top}_ss.spef

# Read the committed constraints once the tree is built, so that each port
# budget refers to the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $project_root/constraints/lht_$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_sdc -no_timestamp -digits 4 $views_dir/${top}_$mode.sdc
