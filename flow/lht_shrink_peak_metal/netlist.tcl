# Metal revision: the ECO netlist on the spare cells

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lht_shrink_peak_metal/patch.tcl
source $flow_root/lht_shrink_peak_metal/spare_access.tcl

read_db $::env(LHT_START)
set block [ord::get_db_block]
if {[info exists ::env(LHT_CHECK_EDIT)]} {
  source $::env(LHT_CHECK_EDIT)
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  expr {[llength $inputs] == 1 && [regexp {^(BUF|HB)} [$master getName]]}
}

# Move a pin to a net. Cells and nets that the flow holds are let go for the
# move and held again.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list [list $inst [$inst isDoNotTouch]] [list $net [$net isDoNotTouch]]]
  if {$old ne "NULL"} {
    lappend held [list $old [$old isDoNotTouch]]
  }
  foreach pair $held {
    [lindex $pair 0] setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach pair [lreverse $held] {
    [lindex $pair 0] setDoNotTouch [lindex $pair 1]
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow each port through its input buffer and hold delay cells to the
# net that the logic reads
set signal_nets [dict create]
dict for {signal port} $patch_signals {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
  dict set signal_nets $signal $net
  puts [format "metal: %-6s is %s, read by %d pins" $signal [$net getName] [llength $loads]]
}

# Join points: the pins that read each joined signal
set join_pins {}
dict for {signal gate} $patch_joins {
  foreach iterm [[dict get $signal_nets $signal] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend join_pins [list $iterm $gate]
      puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from $signal to $gate"
    }
  }
}
if {![llength $join_pins]} {
  error "metal: no pin reads a joined signal"
}

# Centre of the pins that the patch reads and joins
set points {}
foreach entry $join_pins {
  lappend points [[lindex $entry 0] getInst]
}
foreach signal [dict keys $patch_signals] {
  set net [dict get $signal_nets $signal]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [$iterm getInst]
    }
  }
}
set sum_x 0
set sum_y 0
foreach inst $points {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $points]}]
set centre_y [expr {$sum_y / [llength $points]}]

# Highest routing level that a net's wire reaches
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}
set top_level [[[ord::get_db] getTech] findLayer [lindex [split $patch_layers -] 1]]
set top_level [$top_level getRoutingLevel]

# Free spare cells: every input on the group's tie, the output open, and
# the tie wired no higher than the patch may route
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+_r\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] || $kind in {flop tie}} {
    continue
  }
  set tie [$block findNet ${group}_low]
  if {[wire_top_level $tie] > $top_level} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lappend candidates [list $group $kind $inst]
  }
}

# Leave out the cells with a pin that the held wires block, and group the
# others. Only the signals that the patch reads, and each cell's own tie,
# are not held.
set changed_nets [lsort -unique [lmap net [dict values $signal_nets] {$net getName}]]
set blocked [spare_access::blocked_cells $block [lmap entry $candidates {lindex $entry 2}] $patch_layers $changed_nets]
dict for {name reason} $blocked {
  puts "metal: $name left out, $reason"
}
puts "metal: [dict size $blocked] of [llength $candidates] free spare cells left out, their pins blocked by held wires"
set groups [dict create]
foreach entry $candidates {
  lassign $entry group kind inst
  if {![dict exists $blocked [$inst getName]]} {
    dict lappend groups $group [list $kind $inst]
  }
}

# Take the nearest group that holds every kind the patch needs
set needed [dict create]
foreach {gate kind inputs} $patch_gates {
  dict incr needed $kind
}
set best ""
foreach group [dict keys $groups] {
  set count [dict create]
  foreach entry [dict get $groups $group] {
    dict incr count [lindex $entry 0]
  }
  set fits 1
  dict for {kind number} $needed {
    if {![dict exists $count $kind] || [dict get $count $kind] < $number} {
      set fits 0
    }
  }
  if {!$fits} {
    continue
  }
  lassign [[lindex [dict get $groups $group] 0 1] getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $group
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "metal: no spare group holds every kind of the patch"
}
puts [format "metal: group %s, %.1f um from the centre of the patch's pins" $best [expr {$best_distance / 1000.0}]]

# The patch needs the group's tie low
set tie [$block findNet ${best}_low]
set drivers [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
  error "metal: the tie of $best is not driven by one TIELO cell"
}

# Assign a spare of the group to each gate, in the group's own order
set spares [lsort -index 1 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $best]]
set gate_inst [dict create]
foreach {gate kind inputs} $patch_gates {
  set index [lsearch -index 0 $spares $kind]
  dict set gate_inst $gate [lindex $spares $index 1]
  set spares [lreplace $spares $index $index]
}

# Connect the gates
set edits {}
set changed [dict create [$tie getName] 1]
foreach {gate kind inputs} $patch_gates {
  set inst [dict get $gate_inst $gate]
  set output [odb::dbNet_create $block unmapped_$gate]
  move_pin [$inst findITerm Y] $output
  lappend edits [list make [$inst getName] Y [$output getName]]
  dict set changed [$output getName] 1
}
foreach {gate kind inputs} $patch_gates {
  set inst [dict get $gate_inst $gate]
  foreach {pin source} $inputs {
    if {$source eq "tie"} {
      continue
    }
    if {[dict exists $signal_nets $source]} {
      set net [dict get $signal_nets $source]
    } else {
      set net [$block findNet unmapped_$source]
    }
    move_pin [$inst findITerm $pin] $net
    lappend edits [list cut [$inst getName] $pin [$tie getName]]
    lappend edits [list make [$inst getName] $pin [$net getName]]
    dict set changed [$net getName] 1
  }
}

# Move the join pins to the patch
foreach entry $join_pins {
  lassign $entry iterm gate
  set old [$iterm getNet]
  set new [$block findNet unmapped_$gate]
  set inst [$iterm getInst]
  move_pin $iterm $new
  lappend edits [list cut [$inst getName] [[$iterm getMTerm] getName] [$old getName]]
  lappend edits [list make [$inst getName] [[$iterm getMTerm] getName] [$new getName]]
  dict set changed [$old getName] 1
}

# Write the ECO netlist, the database and the patch
write_verilog $build_dir/synth.v
write_db $build_dir/1_eco.odb
set file [open $build_dir/eco_patch.tsv w]
puts $file "# group\t$best"
foreach {gate kind inputs} $patch_gates {
  puts $file "gate\t$gate\t$kind\t[[dict get $gate_inst $gate] getName]"
}
foreach edit $edits {
  puts $file [join $edit "\t"]
}
foreach name [lsort [dict keys $changed]] {
  puts $file "net\t$name"
}
close $file
puts "metal: [llength [dict keys $gate_inst]] spare cells of $best used, [llength $edits] connections made or cut, [dict size $changed] nets changed"
