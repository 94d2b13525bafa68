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
