# Peak ECO clock leaves

# Report the leaves that took new or spare flops. The tree is kept as it is;
# the flops were hung on its leaves with the placement.
source $flow_root/lib/scan_swap.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[scan_is_flop [$inst getMaster]] && [regexp {^(u_regs\.peak|spare_)} [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "GROUND"} {
      dict lappend leaves [$net getName] [$inst getName]
    }
  }
}
dict for {name flops} $leaves {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set sinks [llength $pins]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "clock: %s has %d clock pins, %d of them new, slew at most %.1f ps, arrival %.1f to %.1f ps" \
    $name $sinks [llength $flops] [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}
