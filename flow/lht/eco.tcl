# Talakmau-LHT ECO

# Repair, route and extract in rounds
if {![repair_routed]} {
  return
}
check_placement
annotate_corners eco $build_dir/5_eco.spef $platform_dir/rcx_patterns.rules
