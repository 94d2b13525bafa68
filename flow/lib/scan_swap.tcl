# Scan flop swap

proc scan_is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_swap_candidates {keep_patterns} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop [$inst getMaster]] && ![scan_matches [$inst getName] $keep_patterns]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

proc scan_kept_flops {keep_patterns} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop [$inst getMaster]] && [scan_matches [$inst getName] $keep_patterns]} {
      lappend kept $inst
    }
  }
  return $kept
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

proc scan_swap {keep_patterns scan_cell inverter_cell enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_master [$db findMaster $scan_cell]
  set inverter_master [$db findMaster $inverter_cell]
  set enable_net [[$block findBTerm $enable_port] getNet]

  # Check the cells that stay plain
  set kept [scan_kept_flops $keep_patterns]
  puts "scan swap: [llength $kept] flops stay plain: [lmap inst $kept {$inst getName}]"
  if {[llength $kept] != 2} {
    error "scan swap: expected the two reset synchronizer stages to stay plain, found [llength $kept]"
  }

  set swapped 0
  set inverted 0
  foreach inst [scan_swap_candidates $keep_patterns] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] eq $scan_cell} {
      continue
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
      }
    }
    set pins [lsort $pins]
    if {$pins ne {CLK D QN} && $pins ne {CLK D Q}} {
      error "scan swap: $name ([$master getName]) has pins $pins and no scan equivalent"
    }
    set data_net [scan_pin_net $inst D]
    set clock_net [scan_pin_net $inst CLK]
    set output_pin [expr {"QN" in $pins ? "QN" : "Q"}]
    set output_net [scan_pin_net $inst $output_pin]
    set group [$inst getGroup]

    # Replace the cell under the same name
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL" && $group ne ""} {
      $group addInst $scan_inst
    }
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm SE] connect $enable_net

    # Restore the polarity of a flop with a true output
    if {$output_pin eq "Q"} {
      if {$output_net ne "NULL"} {
        set inverted_net [odb::dbNet_create $block "${name}_qn"]
        set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inv"]
        if {$group ne "NULL" && $group ne ""} {
          $group addInst $inverter
        }
        [$scan_inst findITerm QN] connect $inverted_net
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $output_net
      }
      incr inverted
    } elseif {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
    incr swapped
  }
  global_connect
  puts "scan swap: $swapped flops swapped to $scan_cell, $inverted with an output inverter"
  return $swapped
}
