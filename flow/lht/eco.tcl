# Talakmau-LHT ECO

# Repair timing and limits on the flow's own extraction of the routed
# layout. Sign-off read every endpoint within 100 ps of failing between 0
# and 10 ps better than this extraction (run records r13 and r14), so a small
# setup margin here leaves sign-off with more.
set setup_margin 2.0
set hold_margin 5.0
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and load violations" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= $setup_margin && $hold_slack >= 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  return
}

# Repair, route and extract in rounds, with the delay cells free for hold.
# The router's own routed repair comes from the tool settings.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
source $::env(LHT_ROUTED_REPAIR)
set_dont_use $delay_cells
check_placement
annotate_corners eco $build_dir/5_eco.spef $platform_dir/rcx_patterns.rules
