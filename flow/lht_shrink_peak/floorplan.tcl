# Peak ECO placement stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/scan_swap.tcl
source $flow_root/lht_shrink_peak/eco_lib.tcl

set start [expr {[info exists ::env(LHT_START)] ? $::env(LHT_START) : "$project_root/build/lht_shrink/6_final.odb"}]
set patch [expr {[info exists ::env(LHT_ECO_PATCH)] ? $::env(LHT_ECO_PATCH) : "$build_dir/eco_patch.tsv"}]
set spare_clock [expr {[info exists ::env(LHT_SPARE_CLOCK)] ? $::env(LHT_SPARE_CLOCK) : "leaf"}]

# Read the start layout, the closing or the placed one of lht_shrink
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $start
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $dont_use_until_recovery]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "eco: starting from $start"

set db [ord::get_db]
set block [ord::get_db_block]

# Remove the fill, which the finishing stage places again
set fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: removed $fill fill cells"

# Lock every start cell in place, and note how each stood
set status_file [open $build_dir/eco_start.tsv w]
set start_cells [$block getInsts]
set locked 0
foreach inst $start_cells {
  puts $status_file [join [list [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]] "\t"]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
close $status_file
set held_file [open $build_dir/eco_held_nets.txt w]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $held_file [$net getName]
  }
}
close $held_file
puts "eco: [llength $start_cells] start cells, $locked of them locked"

set dead_before [dead_cells $block]
puts "eco: [llength $dead_before] cells already reach nothing: [lmap inst $dead_before {$inst getName}]"

# Centre of the register unit
set unit_x 0.0
set unit_y 0.0
set unit_flops 0
foreach inst [$block getInsts] {
  if {[scan_is_flop [$inst getMaster]] && [scan_matches [$inst getName] {u_regs.* u_bridge_core.read_data*}]} {
    lassign [inst_center $inst] x y
    set unit_x [expr {$unit_x + $x}]
    set unit_y [expr {$unit_y + $y}]
    incr unit_flops
  }
}
set unit [list [expr {$unit_x / $unit_flops}] [expr {$unit_y / $unit_flops}]]
puts [format "eco: register unit of %d flops centred at %.1f %.1f um" $unit_flops {*}$unit]

# Read the changes, with bus brackets escaped as in the layout's names
set file [open $patch]
set lines [lmap line [split [read $file] "\n"] {expr {$line eq "" ? [continue] : [split $line "\t"]}}]
close $file
set lines [lmap fields $lines {lmap field $fields {string map {[ \\[ ] \\]} $field}}]

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $net 1
  }
}

# A start net by the pin that drives it, or by its port behind the port's buffer
proc start_net {kind args} {
  set block [ord::get_db_block]
  if {$kind eq "pin"} {
    lassign $args name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: the layout has no cell $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "peak_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
      [$inst findITerm $pin] connect $net
    }
    return $net
  }
  set net [[$block findBTerm [lindex $args 0]] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Add the flops and gates of the ECO netlist. Flops are placed as scan flops,
# which the start layout's swap would have made of them.
set scan_master [$db findMaster $scan_cell]
set new_cells {}
set new_flops {}
set clock_pins {}
set occupancy_loads [dict create]
set cone_loads [dict create]
foreach fields $lines {
  set fields [lassign $fields kind]
  switch $kind {
    cell {
      lassign $fields name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name for $name"
      }
      if {[scan_is_flop $master]} {
        set master $scan_master
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {[scan_is_flop $master]} {
        lappend new_flops $inst
      }
    }
    connect {
      lassign $fields name pin source
      set iterm [[$block findInst $name] findITerm $pin]
      if {$source eq "net"} {
        set net_name [lindex $fields 3]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      } elseif {$source eq "port" && [lindex $fields 3] eq $scan_clock_core && $pin eq "CLK"} {
        lappend clock_pins $iterm
        continue
      } else {
        set net [start_net $source {*}[lrange $fields 3 end]]
        touch $net
        if {$source eq "pin" && [string match u_overlay.occupancy_q* [lindex $fields 3]]} {
          dict lappend occupancy_loads [lindex $fields 3] $iterm
        } else {
          dict lappend cone_loads $net $iterm
        }
      }
      $iterm connect $net
    }
    reconnect {
      lassign $fields name pin source net_name
      set iterm [[$block findInst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: $name/$pin is to join $net_name, which no new cell drives"
      }
      $iterm connect $net
    }
    swept {
      lappend netlist_swept [lindex $fields 0]
    }
    default {
      error "eco: unknown line '$kind' in $patch"
    }
  }
}
puts "eco: added [llength $new_cells] cells, [llength $new_flops] of them flops"

# Give each occupancy bit a buffer beside its flop for the comparator, so that
# the overlay's paths from the bit see one input pin more and no long wire
set buffer_master [$db findMaster $hold_buffer_cell]
set occupancy_buffers {}
dict for {name loads} $occupancy_loads {
  set flop [$block findInst $name]
  regexp {\[(\d+)\\?\]} $name -> bit
  set buffer [odb::dbInst_create $block $buffer_master "peak_occupancy_buffer_$bit"]
  set net [odb::dbNet_create $block "peak_occupancy_$bit"]
  [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend occupancy_buffers $buffer
  puts [format "eco: %s beside %s takes the comparator's load (%d pins)" [$buffer getName] $name [llength $loads]]
}

# Start each flop at the unit's centre and each gate at the centre of the
# cells that it connects, a few times over so that chains of gates settle
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    $inst setLocation [dbu [lindex $unit 0]] [dbu [lindex $unit 1]]
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[scan_is_flop [$inst getMaster]] || $inst in $occupancy_buffers} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [inst_center [$other getInst]]
        }
      }
    }
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation [dbu $x] [dbu $y]
    }
  }
}

# Buffer the new loads of a start net that lie far from its own pins. The
# net's driver is held, and the flow's timer reads such a branch faster than
# sign-off does (run p09: the scan_mode port's BUFx2 drove 153 um to two cone
# gates, 282 ps here and 417 ps at sign-off), so a BUFx4f beside the pin
# nearest the loads takes them all and drives the long wire.
set far_reach 40.0
set far_master [$db findMaster BUFx4f_ASAP7_75t_L]
set far_buffers 0
dict for {net loads} $cone_loads {
  set own {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $loads} {
      lappend own [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend own [box_center [$bterm getBBox]]
  }
  set places [lmap iterm $loads {inst_center [$iterm getInst]}]
  set reach 0.0
  foreach place $places {
    set reach [expr {max($reach, [tcl::mathfunc::min {*}[lmap point $own {manhattan $place $point}]])}]
  }
  if {$reach <= $far_reach} {
    continue
  }

  # Tap the start net at its pin nearest the centre of the new loads
  set centre [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
  set tap [lindex $own 0]
  foreach point $own {
    if {[manhattan $centre $point] < [manhattan $centre $tap]} {
      set tap $point
    }
  }
  set buffer [odb::dbInst_create $block $far_master "peak_far_buffer_$far_buffers"]
  set far_net [odb::dbNet_create $block "peak_far_$far_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [dbu [lindex $tap 0]] [dbu [lindex $tap 1]]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  puts [format "eco: %s takes the %d new loads of %s, %.1f um from its pins, at %.1f %.1f um" \
    [$buffer getName] [llength $loads] [$net getName] $reach {*}$tap]
  incr far_buffers
}

# Legalize the new cells around the locked start cells
detailed_placement
foreach inst $new_cells {
  $inst setPlacementStatus LOCKED
}

# Connect the new flops to the nearest ungated clock leaves, at most four on one
# leaf and none past the size of the largest leaf
set leaves [clock_leaves $block $scan_clock_core]
set largest_leaf 0
foreach net $leaves {
  set largest_leaf [expr {max($largest_leaf, [clock_sinks $net])}]
}
puts "eco: [llength $leaves] ungated leaves of $scan_clock_core, the largest with $largest_leaf clock pins"

# Before the clock tree stage the clock is one unbuffered net, which takes any number
set leaf_limit [expr {[llength $leaves] > 1 ? $largest_leaf : 1e9}]
set leaf_share [expr {[llength $leaves] > 1 ? 4 : 1e9}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_before [dict create]
foreach net $leaves {
  dict set leaf_before $net [leaf_timing $net]
}
set leaf_use [dict create]
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set best [nearest_leaf [inst_center $inst] $leaves $leaf_limit 1e9 $leaf_use $leaf_share]
  if {$best eq "NULL"} {
    error "eco: no clock leaf left for [$inst getName]"
  }
  $iterm connect $best
  touch $best
  dict incr leaf_use $best
}

# Retire the cells that fed only the old inputs: they reach nothing now.
# They stay in place as spares with their inputs tied low.
set dead_after [dead_cells $block]
set retired [lmap inst $dead_after {expr {$inst in $dead_before ? [continue] : $inst}}]
set retired_area 0.0
foreach inst $retired {
  set retired_area [expr {$retired_area + [inst_area $inst]}]
}
puts [format "eco: retiring %d cells (%.1f um2): %s" [llength $retired] $retired_area [lmap inst $retired {$inst getName}]]
set retired_names [lmap inst $retired {$inst getName}]
if {[info exists netlist_swept]} {
  set missing [lmap name $netlist_swept {expr {$name in $retired_names ? [continue] : $name}}]

  # A swept gate that the layout still uses stays in place: timing repair
  # can have made it a stage of the buffering of a net that live cells read
  # (an inverter pair), which the change leaves as it was. The proofs of the
  # final netlist against the ECO netlist cover its function.
  if {[llength $missing] > 0} {
    puts "eco: [llength $missing] gates swept from the netlist stay in use in the layout: $missing"
  }
  puts "eco: the other [expr {[llength $netlist_swept] - [llength $missing]}] gates swept from the netlist are among them"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set retired_ties {}
foreach inst $retired {
  set place [inst_center $inst]
  set tie NULL
  foreach candidate $retired_ties {
    if {[manhattan $place [inst_center $candidate]] < 10.0} {
      set tie $candidate
      break
    }
  }
  if {$tie eq "NULL"} {
    set index [llength $retired_ties]
    set tie [odb::dbInst_create $block $tie_master "peak_retired_tie_$index"]
    [$tie findITerm L] connect [odb::dbNet_create $block "peak_retired_low_$index"]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    lappend retired_ties $tie
    lappend new_cells $tie
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      $iterm connect [[$tie findITerm L] getNet]
    }
  }
}
set file [open $build_dir/eco_retired.txt w]
puts $file [join $retired_names "\n"]
close $file

# Trace the chains, cut chain 3 at its link nearest the unit's centre and thread the new flops there
set chains [trace_chains $block [expr {$scan_chains_core + 1}]]
set chain_index 3
set chain [lindex $chains $chain_index]
set best_distance 1e9
for {set position 1} {$position < [llength $chain]} {incr position} {
  set distance [manhattan $unit [inst_center [lindex $chain $position]]]
  if {$distance < $best_distance} {
    set best_distance $distance
    set link $position
  }
}
set before [lindex $chain [expr {$link - 1}]]
set after [lindex $chain $link]
puts [format "eco: cutting chain %d at link %d, between %s and %s, %.1f um from the unit centre" \
  $chain_index $link [$before getName] [$after getName] $best_distance]
set order {}
set remaining $new_flops
set place [inst_center $before]
while {[llength $remaining] > 0} {
  set best [lindex $remaining 0]
  foreach inst $remaining {
    if {[manhattan $place [inst_center $inst]] < [manhattan $place [inst_center $best]]} {
      set best $inst
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set place [inst_center $best]
}
set scan_net [[$after findITerm SI] getNet]
touch $scan_net
[$after findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
[$after findITerm SI] connect $scan_net

# Take each new flop's scan enable from its nearest chained neighbour
foreach inst $new_flops {
  set nearest NULL
  foreach other [lindex $chains $chain_index] {
    if {$nearest eq "NULL" || [manhattan [inst_center $inst] [inst_center $other]] < \
        [manhattan [inst_center $inst] [inst_center $nearest]]} {
      set nearest $other
    }
  }
  set net [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  touch $net
}
puts "eco: chain $chain_index takes [join [lmap inst $order {$inst getName}] {, }]"

# Log the chains in the format of the stitch record, which the scan shift check reads
set chains [trace_chains $block [expr {$scan_chains_core + 1}]]
for {set index 0} {$index <= $scan_chains_core} {incr index} {
  puts [format "scan stitch: chain %d has %d flops, %s to %s" $index [llength [lindex $chains $index]] \
    "scan_in\[$index\]" "scan_out\[$index\]"]
}

# Spare groups
source $flow_root/lht_shrink_peak/spares.tcl

# Time the leaves that took new or spare flops against their start, on placement estimates
estimate_parasitics -placement
foreach net $leaves {
  if {[dict exists $leaf_use $net] || [dict exists $spare_leaf_use $net]} {
    lassign [dict get $leaf_before $net] sinks low high slew
    lassign [leaf_timing $net] new_sinks new_low new_high new_slew
    puts [format "eco: %s from %d to %d clock pins, arrival %.1f to %.1f ps, now %.1f to %.1f ps, slew %.1f ps, now %.1f ps" \
      [$net getName] $sinks $new_sinks $low $high $new_low $new_high $slew $new_slew]
  }
}

# Release the new cells for the later stages' repair and legalization
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed, and drop nets left empty
set rerouted 0
set dropped 0
dict for {net flag} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets changed pins, $rerouted of them lose their wires, $dropped are empty and removed"
global_connect

# Keep the start cells and nets out of the repairs of the clock and routing
# stages, which time on estimates. The ECO stage releases the nets.
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match peak_* [$net getName]] && ![string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "eco: [llength $start_cells] start cells and $held start nets held from repair"

write_db $build_dir/2_floorplan.odb
