# Talakmau-LHT 1 GHz grade clock trees

source $flow_root/lht/clock.tcl

# Place the spare groups on the peak outline's grid, now that the tree's
# leaves exist, and clock each spare flop from the nearest ungated leaf
source $flow_root/lib/scan_swap.tcl
source $flow_root/lht_shrink_peak/eco_lib.tcl
set db [ord::get_db]
set spare_clock leaf

# Nets are not routed yet, so a net that takes a spare needs no new wiring
proc touch {net} {}

# Skip the largest leaves, as the peak outline's ECO does
set leaves [clock_leaves $block $scan_clock_core]
set leaf_limit 0
foreach net $leaves {
  set leaf_limit [expr {max($leaf_limit, [clock_sinks $net])}]
}
source $flow_root/lht_shrink_peak/spares.tcl

# Give every clock gate the SLVT cell of its drive. The tree builder picks
# gates of any threshold, and the RVT and DC gates took 69 to 90 ps of
# enable setup, against 40 ps for SLVT, on the mispredict's entry writes.
set gate_drives {1 1 2 2 2p67DC 3 3 3 4 4 4DC 4 5 5 5p33DC 5 6p67DC 5 8DC 5}
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx([0-9p]+(?:DC)?)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> drive]} {
    set master [$db findMaster ICGx[dict get $gate_drives $drive]_ASAP7_75t_SL]
    if {$master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "clock: $swapped clock gates swapped to SLVT"

# Drive the branches behind the entries' clock gates at full strength. The
# entries hold three quarters of the registers, so their earlier clock moves
# the mean arrival, which the port budgets count from, ahead, while each
# gate's own clock stays.
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_icg.u_cell]
set strong [$db findMaster BUFx12f_ASAP7_75t_SL]
set upsized 0
foreach name $gates {
  set work [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        if {[$inst getMaster] ne $strong} {
          $inst swapMaster $strong
          incr upsized
        }
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "clock: $upsized buffers behind the entries' clock gates upsized"

# Clock late the registers that miss setup from their inputs and have time
# to spare behind them, within the port register skew from the mean
# arrival. Each round puts a buffer on the clock pins of such registers that
# share a leaf, and times the tree again. The tree builder balances every
# register to about the mean, so the south input paths, which end at the
# overlay's pointers and counts, missed by about 30 ps at the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set skew_buffer BUFx2_ASAP7_75t_L
set skew_target 10.0
set skew_limit 40.0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set groups [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set data [get_pins -quiet $name/D]
    set output [get_pins -quiet $name/QN]
    if {$data eq "" || $output eq ""} {
      continue
    }
    set shift [expr {min($skew_target - [get_property $data slack_max], [get_property $output slack_max] - $skew_target,
                         $mean + $skew_limit - [get_property $pin arrival_max_rise])}]
    if {$shift >= 8.0} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set moved 0
  dict for {net pins} $groups {
    insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name skew_buffer -net_name skew_clock
    incr moved [llength $pins]
  }
  puts [format "clock: round %d, %d registers behind %d skew buffers, mean arrival %.1f ps" $round $moved \
    [dict size $groups] $mean]
}
