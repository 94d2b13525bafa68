# Talakmau-LHT ECO

# Keep the routed database when slew, load and hold are met and setup is met
# or missed by more than an ECO can mend (5% of the clk period), which needs
# new logic
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup_reach [expr {-0.05 * [get_property [get_clocks clk] period]}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and load violations" \
  $setup_slack $hold_slack $electrical]
set repair_setup [expr {$setup_slack < 0 && $setup_slack > $setup_reach}]
set repair_hold [expr {$hold_slack < 0}]
if {!$repair_setup && !$repair_hold && $electrical == 0} {
  puts "eco: nothing to repair"
  return
}

# Repair slew and load, on the clock nets too, then hold, so that the setup
# repair sees the hold buffers
global_route -start_incremental
if {$electrical > 0} {
  repair_clock_nets
  repair_design
}
if {$repair_hold} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5
  set_dont_use $delay_cells
}
if {$repair_setup} {
  repair_timing -setup -sequence "sizeup,swap,buffer"
}
detailed_placement
check_placement

# Route the changed nets, then time them on fresh parasitics
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
annotate_corners eco $build_dir/5_eco.spef $platform_dir/rcx_patterns.rules
