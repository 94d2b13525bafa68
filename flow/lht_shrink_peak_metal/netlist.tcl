# Metal revision: the ECO netlist on the spare cells

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/read_design.tcl
source $flow_root/lht_shrink_peak_metal/patch.tcl
source $flow_root/lht_shrink_peak_metal/spare_access.tcl

# Read the start with its timing at the slow corner, on placement estimates
read_stage_design $::env(LHT_START) -corners slow -constraints propagated
estimate_parasitics -placement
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

proc input_pins {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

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

# Find the net of a signal and, for an output port, the input pin of its
# buffer, which the patch moves
proc find_signal {block patch reference} {
  lassign $reference kind name
  switch $kind {
    port {
      set net [[$block findBTerm $name] getNet]
      while {1} {
        set loads [input_pins $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
          break
        }
        set net [output_net [[lindex $loads 0] getInst]]
      }
      return [list $net NULL]
    }
    output {
      set driver [driver_pin [[$block findBTerm $name] getNet]]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        error "metal: $patch: output $name has no buffer"
      }
      set input [lindex [input_pins_of [$driver getInst]] 0]
      return [list [$input getNet] $input]
    }
    tree {
      return [list NULL NULL]
    }
    pin {
      lassign [split $name /] inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: $patch: the start has no connected pin $name"
      }
      return [list [$iterm getNet] NULL]
    }
  }
  error "metal: $patch: unknown signal kind $kind"
}

# Nets that a pin's net reaches through buffers and inverters, with the
# parity of the inverters on the way
proc tree_nets {block pin_name parity} {
  lassign [split $pin_name /] inst_name pin
  set root [[[$block findInst $inst_name] findITerm $pin] getNet]
  set found [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set level [dict get $found [$net getName]]
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      set inverter [string match INV* [[$inst getMaster] getName]]
      if {!$inverter && ![is_buffer $inst]} {
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
        dict set found [$next getName] [expr {$level ^ $inverter}]
        lappend queue $next
      }
    }
  }
  set wanted [expr {$parity eq "odd"}]
  lmap {name level} $found {expr {$level == $wanted ? [$block findNet $name] : [continue]}}
}

# Latest arrival at a net's driver, in ps at the slow corner
proc net_arrival {net} {
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# Cost in ps of a patch on the group whose first cell is anchor. Each tree
# signal takes the net that reaches the group first, counting 3 ps for each
# um from its nearest pin to the group, since a branch on a loaded tree net
# slows every reset path behind it. The output leg, which a spare INVx1
# drives to the port's buffer, counts 1.5 ps for each um (about 0.2 fF of
# wire a um at 7 ps a fF for that inverter). A patch without tree signals
# counts distance alone. Returns the cost and the chosen nets, by signal.
proc group_cost {anchor centre_x centre_y trees} {
  set dbu 1000.0
  set reach [expr {[distance $anchor $centre_x $centre_y] / $dbu}]
  if {![dict size $trees]} {
    return [list $reach {}]
  }
  lassign [$anchor getLocation] x y
  set cost [expr {1.5 * $reach}]
  set choice [dict create]
  dict for {signal candidates} $trees {
    set best ""
    foreach entry $candidates {
      lassign $entry net arrival insts
      set nearest Inf
      foreach inst $insts {
        set nearest [expr {min($nearest, [distance $inst $x $y])}]
      }
      set here [expr {$arrival + 3 * $nearest / $dbu}]
      if {$best eq "" || $here < $best_here} {
        set best [list $net $nearest $arrival]
        set best_here $here
      }
    }
    set cost [expr {$cost + $best_here}]
    dict set choice $signal $best
  }
  list $cost $choice
}

proc input_pins_of {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Resolve every patch's signals and join pins
set patch_nets [dict create]
set patch_pins [dict create]
dict for {patch spec} $patches {
  set nets [dict create]
  set pins {}
  set points {}
  dict for {signal reference} [dict get $spec signals] {
    lassign [find_signal $block $patch $reference] net
    if {$net eq "NULL"} {
      continue
    }
    dict set nets $signal $net
    puts [format "metal: %-9s %-7s is %s, read by %d pins" $patch $signal [$net getName] [llength [input_pins $net]]]
    if {[lindex $reference 0] eq "port"} {
      lappend points [[driver_pin $net] getInst]
    }
  }
  foreach {kind name gate} [dict get $spec joins] {
    switch $kind {
      loads {
        set moving [input_pins [dict get $nets $name]]
      }
      output {
        set moving [list [lindex [find_signal $block $patch [list output $name]] 1]]
      }
      pin {
        lassign [split $name /] inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "metal: $patch: the start has no connected pin $name"
        }
        set moving [list $iterm]
      }
      default {
        error "metal: $patch: unknown join kind $kind"
      }
    }
    foreach iterm $moving {
      lappend pins [list $iterm $gate]
      lappend points [$iterm getInst]
      puts "metal: $patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName] to $gate"
    }
  }
  if {![llength $pins]} {
    error "metal: $patch: no pin moves to the patch"
  }

  # Centre of the join pins and the input ports' drivers
  set sum_x 0
  set sum_y 0
  foreach inst $points {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  dict set spec centre [list $centre_x $centre_y]
  dict set patches $patch $spec

  # Candidate nets of each tree signal, with their arrival and pins; the
  # net is chosen with the patch's group
  set trees [dict create]
  dict for {signal reference} [dict get $spec signals] {
    lassign $reference kind pin_name parity
    if {$kind ne "tree"} {
      continue
    }
    set candidates {}
    foreach net [tree_nets $block $pin_name $parity] {
      set driver [[[driver_pin $net] getInst] getMaster]
      if {![regexp {x(\d+)} [$driver getName] -> strength] || $strength < 2} {
        continue
      }
      lappend candidates [list $net [net_arrival $net] [lmap iterm [$net getITerms] {$iterm getInst}]]
    }
    if {![llength $candidates]} {
      error "metal: $patch: no net of parity $parity behind $pin_name"
    }
    dict set trees $signal $candidates
  }
  dict set spec trees $trees
  dict set patches $patch $spec
  dict set patch_nets $patch $nets
  dict set patch_pins $patch $pins
}

# Free spare cells: every input on the group's tie, the output open, and
# the tie wired no higher than the patch may route
set candidates {}
set usable_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+_r\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] || $kind eq "flop"} {
    continue
  }
  set tie [$block findNet ${group}_low]
  if {[wire_top_level $tie] > $top_level} {
    continue
  }
  if {$kind eq "tie"} {
    dict set usable_groups $group $inst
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
# others. Only the signals that the patches read, and each cell's own tie,
# are not held. The tree nets, chosen with each group, are judged held.
set changed_nets {}
dict for {patch nets} $patch_nets {
  dict for {signal net} $nets {
    lappend changed_nets [$net getName]
  }
}
set changed_nets [lsort -unique $changed_nets]
set blocked [spare_access::blocked_cells $block [lmap entry $candidates {lindex $entry 2}] $patch_layers $changed_nets]
dict for {name reason} $blocked {
  puts "metal: $name left out, $reason"
}
puts "metal: [dict size $blocked] of [llength $candidates] free spare cells left out, their pins blocked by held wires"
set groups [dict create]
foreach group [dict keys $usable_groups] {
  dict set groups $group {}
}
foreach entry $candidates {
  lassign $entry group kind inst
  if {![dict exists $blocked [$inst getName]]} {
    dict lappend groups $group [list $kind $inst]
  }
}

# Build each patch on the nearest group that still holds every kind it needs
set edits {}
set changed [dict create]
set used_groups {}
dict for {patch spec} $patches {
  lassign [dict get $spec centre] centre_x centre_y
  set needed [dict create]
  foreach {gate kind inputs} [dict get $spec gates] {
    dict incr needed $kind
  }
  set best ""
  dict for {group members} $groups {
    if {$group in $excluded_groups} {
      continue
    }
    set count [dict create]
    foreach entry $members {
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
    set anchor [expr {[llength $members] ? [lindex $members 0 1] : [dict get $usable_groups $group]}]
    lassign [group_cost $anchor $centre_x $centre_y [dict get $spec trees]] cost choice
    if {$best eq "" || $cost < $best_cost} {
      set best $group
      set best_cost $cost
      set best_distance [distance $anchor $centre_x $centre_y]
      set best_choice $choice
    }
  }
  if {$best eq ""} {
    error "metal: $patch: no spare group holds every kind of the patch"
  }
  puts [format "metal: %s on group %s, %.1f um from the centre of its pins" $patch $best [expr {$best_distance / 1000.0}]]
  dict for {signal entry} $best_choice {
    lassign $entry net nearest arrival
    dict set patch_nets $patch $signal $net
    puts [format "metal: %-9s %-7s is %s, %.1f um from the group, arriving at %.1f ps" $patch $signal \
      [$net getName] [expr {$nearest / 1000.0}] $arrival]
  }

  # The patch needs the group's tie low
  set tie [$block findNet ${best}_low]
  set drivers [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
  if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} {
    error "metal: the tie of $best is not driven by one TIELO cell"
  }
  dict set changed [$tie getName] 1

  # Assign a spare of the group to each gate, in the group's own order
  set spares [lsort -index 1 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $best]]
  set gate_inst [dict create]
  foreach {gate kind inputs} [dict get $spec gates] {
    set index [lsearch -index 0 $spares $kind]
    dict set gate_inst $gate [lindex $spares $index 1]
    set spares [lreplace $spares $index $index]
  }
  dict set groups $best $spares
  dict set spec group $best
  dict set spec cells $gate_inst
  dict set patches $patch $spec

  # Connect the gates
  set nets [dict get $patch_nets $patch]
  foreach {gate kind inputs} [dict get $spec gates] {
    set inst [dict get $gate_inst $gate]
    set output [odb::dbNet_create $block ${patch}_$gate]
    move_pin [$inst findITerm Y] $output
    lappend edits [list make [$inst getName] Y [$output getName]]
    dict set changed [$output getName] 1
  }
  foreach {gate kind inputs} [dict get $spec gates] {
    set inst [dict get $gate_inst $gate]
    foreach {pin source} $inputs {
      if {$source eq "tie"} {
        continue
      }
      if {[dict exists $nets $source]} {
        set net [dict get $nets $source]
      } else {
        set net [$block findNet ${patch}_$source]
      }
      move_pin [$inst findITerm $pin] $net
      lappend edits [list cut [$inst getName] $pin [$tie getName]]
      lappend edits [list make [$inst getName] $pin [$net getName]]
      dict set changed [$net getName] 1
    }
  }

  # Move the join pins to the patch
  foreach entry [dict get $patch_pins $patch] {
    lassign $entry iterm gate
    set old [$iterm getNet]
    set new [expr {$gate eq "tie" ? $tie : [$block findNet ${patch}_$gate]}]
    set inst [$iterm getInst]
    move_pin $iterm $new
    lappend edits [list cut [$inst getName] [[$iterm getMTerm] getName] [$old getName]]
    lappend edits [list make [$inst getName] [[$iterm getMTerm] getName] [$new getName]]
    dict set changed [$old getName] 1
    dict set changed [$new getName] 1
  }
}

# Write the ECO netlist, the database and the patch
write_verilog $build_dir/synth.v
write_db $build_dir/1_eco.odb
set file [open $build_dir/eco_patch.tsv w]
set cells 0
dict for {patch spec} $patches {
  puts $file "# patch\t$patch"
  puts $file "# group\t[dict get $spec group]"
  foreach {gate kind inputs} [dict get $spec gates] {
    puts $file "gate\t$gate\t$kind\t[[dict get $spec cells $gate] getName]"
    incr cells
  }
}
foreach edit $edits {
  puts $file [join $edit "\t"]
}
foreach name [lsort [dict keys $changed]] {
  puts $file "net\t$name"
}
close $file
puts "metal: $cells spare cells of [llength [lsort -unique [lmap {patch spec} $patches {dict get $spec group}]]] groups used,\
  [llength $edits] connections made or cut, [dict size $changed] nets changed"
