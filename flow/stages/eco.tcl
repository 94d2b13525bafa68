# ECO stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl

# Read the routed design at the slow and fast corners
read_stage_design $build_dir/5_route.odb -corners both -constraints propagated \
  -dont_use [concat $dont_use_cells $dont_use_until_recovery] -routing_layers 1

# Route again the nets that the routing stage left with violations. Their
# wires are destroyed first, because routing on from them kept the same
# markers in the crowded parts of the die.
set block [ord::get_db_block]
file delete -force $report_dir/5_eco_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set drc_report [expr {$round == 1 ? "$report_dir/5_route_drc.rpt" : "$report_dir/5_eco_drc.rpt"}]
  set text [read [set file [open $drc_report]]]
  close $file
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0} {
    break
  }
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $violations routing violations left, routing $destroyed of their nets again"
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Time the routed layout on the flow's own extraction
annotate_corners eco $build_dir/5_route.spef $platform_dir/rcx_patterns.rules

# Report the misses before the ECO
report_worst_slack -max -digits 1 > $report_dir/5_eco_summary.rpt
report_tns -digits 1 >> $report_dir/5_eco_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/5_eco_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/5_eco_hold_before.rpt

# Repair timing and limits on the flow's own extraction of the routed
# layout, if setup misses the margin (eco_setup_margin of the outline's
# settings), hold fails or a limit is broken. At 900 MHz sign-off read every
# endpoint within 100 ps of failing between 0 and 10 ps better than this
# extraction (run records r13 and r14), so a small margin there leaves
# sign-off with more; at 1 GHz it read the worst paths about 18 ps worse (run
# f08). The delay cells are free for hold during the repair. Returns whether
# it repaired.
proc repair_routed {} {
  global platform_dir
  set setup_margin $::eco_setup_margin
  set hold_margin 5.0
  set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and load violations" \
    $setup_slack $hold_slack $electrical]
  if {$setup_slack >= $setup_margin && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    return 0
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  source $::env(LHT_ROUTED_REPAIR)
  set_dont_use $delay_cells
  return 1
}

# Repair and route the changes
source $flow_root/$config/eco.tcl

report_worst_slack -max -digits 1 >> $report_dir/5_eco_summary.rpt
report_tns -digits 1 >> $report_dir/5_eco_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/5_eco_summary.rpt
puts [read [set file [open $report_dir/5_eco_summary.rpt]]][close $file]

# Count the routing violations left
drt::check_drc -output_file $report_dir/5_eco_drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [set file [open $report_dir/5_eco_drc.rpt]]]]
close $file
puts "eco: $violations routing violations left"

write_db $build_dir/5_eco.odb
