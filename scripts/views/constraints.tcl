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
read_sdc $project_root/[expr {$mode eq "func" ? $::env(LHT_FUNC_SDC) : "constraints/lht_$mode.sdc"}]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_sdc -no_timestamp -digits 4 $views_dir/${top}_$mode.sdc

# The registers behind a clock gate that the mode's constants hold open would
# have no clock in the view's readers, while the router's timer and the
# sign-off time them, so the view gives the held pins a don't-care
source [file join [file dirname [file normalize [info script]]] held_gates.tcl]
set held [held_gate_pins]
if {[llength $held]} {
  set file [open $views_dir/${top}_$mode.sdc a]
  puts $file "###############################################################################"
  puts $file "# Clock gates held open by the constants above: don't-care on their held"
  puts $file "# enables, so that OpenSTA passes the rising clock edge through them"
  puts $file "###############################################################################"
  foreach name $held {
    puts $file "set_logic_dc \[get_pins {$name}\]"
  }
  close $file
}
puts "constraints: [llength $held] clock gate enables held at 1 are don't-care in the view"
