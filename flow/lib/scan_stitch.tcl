# Scan chain stitching

proc stitch_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc stitch_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [[$iterm getMTerm] getName]
        if {$name in {A CLK}} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the first stage of each synchronizer and the stage that it feeds
proc stitch_synchronizer_pairs {flops patterns} {
  set pairs [dict create]
  foreach inst $flops {
    if {![scan_matches [$inst getName] $patterns]} {
      continue
    }
    set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[[$load getMaster] getName] in {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
          || [string match INV* [[$load getMaster] getName]] || [string match BUF* [[$load getMaster] getName]]} {
        set out [[$load findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend loads {*}[$out getITerms]
        }
      }
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0
          && [scan_is_flop [$load getMaster]]} {
        dict set pairs $inst $load
      }
    }
  }
  return $pairs
}

# Order cells along rows of a serpentine
proc stitch_order {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [stitch_location $inst] x y
    set band [expr {$y / $stripe}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Put each second stage right behind its first, and end no chain on a first stage
proc stitch_keep_pairs {order pairs lengths} {
  set seconds [dict values $pairs]
  set order [lmap inst $order {
    if {$inst in $seconds} {
      continue
    }
    set inst
  }]
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $pairs $inst]} {
      lappend result [dict get $pairs $inst]
    }
  }
  set end -1
  foreach length $lengths {
    incr end $length
    if {$end > 0 && [dict exists $pairs [lindex $result $end]]} {
      set result [lreplace $result [expr {$end - 1}] [expr {$end + 1}] \
        [lindex $result $end] [lindex $result [expr {$end + 1}]] [lindex $result [expr {$end - 1}]]]
    }
  }
  return $result
}

proc stitch_split {count chains} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  }
  return $lengths
}

# Drive a scan output port from the chain's last flop
proc stitch_output {block port net buffer_master} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[llength [lsearch -all -not [lmap iterm [$tie getITerms] {$iterm getNet}] NULL]] <= 2} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "${port}_buffer"]
    set input [$buffer findITerm A]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[stitch_location [[lindex [$net getITerms] 0] getInst]]
    $buffer setPlacementStatus PLACED
  }
  $input connect $net

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

proc stitch_chain {block chain flops input_port output_port buffer_master} {
  set previous [[$block findBTerm $input_port] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  stitch_output $block $output_port $previous $buffer_master
  puts [format "scan stitch: chain %d has %d flops, %s to %s" $chain [llength $flops] $input_port $output_port]
}

# Build a buffer tree on the scan enable by location
proc stitch_enable_tree {block port buffer_master fanout stripe} {
  set root [[$block findBTerm $port] getNet]
  set loads [$root getITerms]
  set level 0
  while {[llength $loads] > $fanout} {
    set pins [dict create]
    foreach iterm $loads {
      dict lappend pins [$iterm getInst] $iterm
    }
    set ordered {}
    foreach inst [stitch_order [dict keys $pins] $stripe] {
      lappend ordered {*}[dict get $pins $inst]
    }
    set drivers {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set index [llength $drivers]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_l${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_l${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [stitch_location [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend drivers [$buffer findITerm A]
    }
    puts "scan stitch: scan enable level $level has [llength $drivers] buffers"
    set loads $drivers
    incr level
  }
}

proc scan_stitch {chains core_clock fabric_clock keep_patterns sync_patterns buffer_cell enable_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_cell]
  set stripe [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # Sort the scan flops by clock
  set core {}
  set fabric {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![scan_is_flop [$inst getMaster]]} {
      continue
    }
    set clock [stitch_clock_port $inst]
    if {$clock eq $core_clock} {
      lappend core $inst
    } elseif {$clock eq $fabric_clock} {
      lappend fabric $inst
    } else {
      error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
  }
  puts "scan stitch: [llength $core] flops on $core_clock, [llength $fabric] on $fabric_clock"

  # Order, split and connect the chains
  set pairs [stitch_synchronizer_pairs [concat $core $fabric] $sync_patterns]
  puts "scan stitch: [dict size $pairs] synchronizer first stages kept ahead of their second"
  set lengths [stitch_split [llength $core] $chains]
  set core [stitch_keep_pairs [stitch_order $core $stripe] $pairs $lengths]
  set fabric [stitch_keep_pairs [stitch_order $fabric $stripe] $pairs [llength $fabric]]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $lengths $chain]
    stitch_chain $block $chain [lrange $core $first [expr {$first + $length - 1}]] \
      "scan_in\[$chain\]" "scan_out\[$chain\]" $buffer_master
    incr first $length
  }
  stitch_chain $block $chains $fabric "scan_in\[$chains\]" "scan_out\[$chains\]" $buffer_master

  stitch_enable_tree $block scan_en $buffer_master $enable_fanout $stripe
}
