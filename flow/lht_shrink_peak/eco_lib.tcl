# Peak ECO procedures

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_center {inst} {
  return [box_center [$inst getBBox]]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc inst_area {inst} {
  return [master_area [$inst getMaster]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_sink_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [scan_is_flop $master] || [string match ICG* [$master getName]]}]
}

# Boxes of the cells other than macros, in um
proc cell_boxes {insts} {
  set boxes {}
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return $boxes
}

# Row area in a window that none of the boxes cover
proc free_area {boxes x0 y0 x1 y1} {
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
    set dy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + $dx * $dy}]
    }
  }
  set used 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
    if {$dx <= 0} {
      continue
    }
    set dy [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$dy > 0} {
      set used [expr {$used + $dx * $dy}]
    }
  }
  return [expr {$rows - $used}]
}

# Logic cells from which a flop, clock gate, macro or output port is reached
proc alive_cells {block} {
  set work {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend work [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[is_sink_cell $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  set alive [dict create]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set inst [net_driver $net]
    if {$inst eq "NULL" || [dict exists $alive $inst] || [is_sink_cell $inst]} {
      continue
    }
    dict set alive $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend work [$iterm getNet]
      }
    }
  }
  return $alive
}

proc dead_cells {block} {
  set alive [alive_cells $block]
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sink_cell $inst] || [is_fill $inst] || [$master getType] ne "CORE"} {
      continue
    }
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set signal 1
      }
    }
    if {$signal && ![dict exists $alive $inst]} {
      lappend dead $inst
    }
  }
  return $dead
}

# Follow a clock net up through buffers to a clock gate or a port
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set inst [net_driver $net]
    if {$inst eq "NULL"} {
      return "undriven"
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
  return "too deep"
}

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Where a clock leaf starts: its driver, or the port of an unbuffered clock
proc leaf_origin {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_center $driver]
  }
  foreach bterm [$net getBTerms] {
    return [box_center [$bterm getBBox]]
  }
  return {}
}

# Ungated leaves of a clock: nets that reach flop clock pins from the port through buffers alone
proc clock_leaves {block port} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [clock_sinks $net] == 0} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [scan_is_flop [[$iterm getInst] getMaster]]} {
        incr flops
      }
    }
    if {$flops > 0 && [clock_root $net] eq "port $port"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nearest leaf within reach, under its limit of clock pins and its share of new ones
proc nearest_leaf {place leaves limit reach {use {}} {share 1e9}} {
  set best NULL
  set best_distance $reach
  foreach net $leaves {
    if {([dict exists $use $net] && [dict get $use $net] >= $share) || [clock_sinks $net] >= $limit} {
      continue
    }
    set distance [manhattan $place [leaf_origin $net]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Trace each scan chain from its input port: a list of flops per chain
proc trace_chains {block chains} {
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set seen [dict create]
    while {1} {
      set next NULL
      set queue [list $net]
      while {[llength $queue] > 0 && $next eq "NULL"} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            set next $inst
            break
          }
          if {$pin eq "A" && [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq "NULL" || [dict exists $seen $next]} {
        break
      }
      dict set seen $next 1
      lappend flops $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    lappend result $flops
  }
  return $result
}

# Start cells, their placement status and dont_touch, kept beside the database
proc read_start_cells {path} {
  set cells {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend cells [split $line "\t"]
    }
  }
  close $file
  return $cells
}

# Clock pins, arrival range and worst slew of a leaf, in ps
proc leaf_timing {net} {
  set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  return [list [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::max {*}$slews]]
}
