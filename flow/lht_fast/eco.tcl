# Talakmau-LHT 1 GHz grade ECO

source [file join $flow_root lht eco.tcl]

# Sign-off times the nets of scan_en and scan_mode as switching nets, while
# the functional constraints hold both ports at 0 by case analysis, under
# which the routed repair sees no slew on them: f09 left an INVx1 driving 15
# loads of scan_mode at 335 ps (flow/lib/limits.tcl). Let both ports switch,
# repair what breaks a slew or load limit with the outline's margin, and
# route the changes. The routing stage lets scan_en alone switch: with
# scan_mode too (run f10), its repair went another way and the ECO stage
# ended at -4.1 ps of setup, against +4.4 ps in f09.
set eco_switching_ports {scan_en scan_mode}
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc worst_port_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical scan_en_buffer_l*/A] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  format "%.1f ps at %s" $worst $worst_pin
}
foreach name $eco_switching_ports {
  unset_case_analysis [get_ports $name]
}
puts "eco: with [join $eco_switching_ports { and }] switching, [limit_violations] slew and load violations,\
  worst slew at the scan enable's buffer inputs [worst_port_slew]"
global_route -start_incremental
repair_design {*}$repair_design_args
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_limits_drc.rpt -droute_end_iter 64 -verbose 1
annotate_corners eco $build_dir/5_eco.spef $platform_dir/rcx_patterns.rules
puts "eco: after the repair with [join $eco_switching_ports { and }] switching, [limit_violations] slew and load\
  violations, worst slew at the scan enable's buffer inputs [worst_port_slew]"
foreach name $eco_switching_ports {
  set_case_analysis 0 [get_ports $name]
}
