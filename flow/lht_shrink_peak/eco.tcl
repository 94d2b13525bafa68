# Peak ECO repair

source $flow_root/lib/scan_swap.tcl
source $flow_root/lht_shrink_peak/eco_lib.tcl

# Release the start nets for repair, the clock nets and those held at the
# start aside. The start cells stay dont_touch, so repair only adds buffers
# and sizes new cells.
set block [ord::get_db_block]
set held [dict create]
foreach name [split [read [set file [open $build_dir/eco_held_nets.txt]]] "\n"] {
  dict set held $name 1
}
close $file
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![dict exists $held [$net getName]] && [$net getSigType] ne "CLOCK"
      && ![string match spare_* [$net getName]] && ![string match peak_retired_* [$net getName]]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "eco: $released start nets released for repair"

# Repair with the margins of the release, as the ECO stage of lht does
repair_routed

# Route whatever the repair left without wires, and extract again
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "eco: [llength $unrouted] nets without wires after repair"
if {[llength $unrouted] > 0} {
  global_route -verbose
  detailed_route -output_drc $report_dir/5_eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement
annotate_corners eco $build_dir/5_eco.spef $platform_dir/rcx_patterns.rules

# Restore each start cell's placement status and dont_touch, and keep the
# retired cells, spare gates and ties dont_touch
set restored 0
foreach entry [read_start_cells $build_dir/eco_start.tsv] {
  lassign $entry name status held_cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name is gone"
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $held_cell
  incr restored
}
foreach list_file {eco_retired.txt eco_spares.txt} {
  foreach name [split [read [set file [open $build_dir/$list_file]]] "\n"] {
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch [expr {![scan_is_flop [$inst getMaster]]}]
    }
  }
  close $file
}
puts "eco: $restored start cells restored to their status"
