# ECO stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl

# Read the routed design at the slow and fast corners
read_corner_libraries $liberty_files
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $dont_use_until_recovery]
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# Take the parasitics of the last sign-off run when it read a layout made from
# this routed database, and extract them here otherwise. A sign-off run that is
# older than the database describes other wires.
set signoff_dir [expr {[info exists ::env(LHT_SIGNOFF)] ? $::env(LHT_SIGNOFF) : "$build_dir/signoff"}]
set slow_spef [lindex [glob -nocomplain $signoff_dir/parasitics/*SS*.spef] 0]
set fast_spef [lindex [glob -nocomplain $signoff_dir/parasitics/*FF*.spef] 0]
if {$slow_spef ne "" && $fast_spef ne "" && [file mtime $slow_spef] > [file mtime $build_dir/5_route.odb]} {
  puts "eco: parasitics of $signoff_dir"
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  puts "eco: no sign-off parasitics newer than the routed database, extracting"
  annotate_corners eco $build_dir/5_route.spef $platform_dir/rcx_patterns.rules
}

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
set drc_report [lindex [glob -nocomplain $report_dir/5_eco_drc.rpt $report_dir/5_route_drc.rpt] 0]
set violations [regexp -all -line {^\s*violation type} [read [set file [open $drc_report]]]]
close $file
puts "eco: $violations routing violations left"

write_db $build_dir/5_eco.odb
