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

# A clock gate that the mode's constants hold open (ENA or SE at 1, as
# scan_en in shift) passes no rising edge in OpenSTA: the gate's conditional
# arc to GCLK, which has only a fall, then has its condition at 1, and that
# turns off the unconditional arc, the only one with a rise. The registers
# behind the gate would then have no clock in the view's readers, while the
# router's timer and the sign-off time them. A don't-care on the held pins
# keeps both arcs, and the constants still reach every other pin.
source $::env(LHT_PNR_VIEWS)
set held {}
foreach cell [views_clock_gates] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held [get_full_name $pin]
    }
  }
}
if {[llength $held]} {
  set file [open $views_dir/${top}_$mode.sdc a]
  puts $file "###############################################################################"
  puts $file "# Clock gates held open by the constants above: don't-care on their held"
  puts $file "# enables, so that OpenSTA passes the rising clock edge through them"
  puts $file "###############################################################################"
  foreach name [lsort -dictionary $held] {
    puts $file "set_logic_dc \[get_pins {$name}\]"
  }
  close $file
}
puts "constraints: [llength $held] clock gate enables held at 1 are don't-care in the view"
