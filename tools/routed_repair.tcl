# Routed repair for the ECO stage

# Repair setup, hold and limits on extracted wires in rounds. Each round is
# routed and extracted again, and a round that loses is undone. The caller
# sets setup_margin and hold_margin in ps and platform_dir.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
