# Talakmau-LHT clock trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder puts
# them on no macro tree of their own
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the trees of clk and hclk
set cts_flags [expr {[info exists ::env(LHT_CTS_FLAGS)] ? $::env(LHT_CTS_FLAGS) : ""}]
clock_tree_synthesis {*}$cts_flags -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the buffered nets of the clk tree ahead of the clock gates, since the SRAM clocks are never gated
set tree_nets {}
set work [list [[$block findBTerm clk] getNet]]
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend tree_nets [list $output $inst]
    lappend work $output
  }
}

# Time the registers of clk at the slow corner
set latencies {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
set mean_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# Hang each SRAM on the tree about 50 ps ahead of the mean register arrival,
# so that its inputs meet their 50 ps hold without buffers. Each SRAM gets a
# buffer beside the tree cell that feeds it, because the wire to a bank loaded
# the tree net enough to delay every register below it by 200 ps.
set sram_lead 50.0
set sram_buffer BUFx12f_ASAP7_75t_L
set sram_buffer_delay 20.0
set distance_cost 1.0
set target [expr {$mean_latency - $sram_lead - $sram_buffer_delay}]
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net driver
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    set cost [expr {abs($arrival - $target) + $distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  lassign $best net driver
  $iterm connect $net
  set sram [[$iterm getInst] getName]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $sram/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "clock: %s on %s, %.1f ps at the driver against a mean of %.1f ps, %.1f um away" \
    $sram [$net getName] $best_arrival $mean_latency $best_distance]
}
estimate_parasitics -placement
