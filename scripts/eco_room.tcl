# Room for a late change

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lht setup.tcl]
source $flow_root/lib/scan_swap.tcl
source $flow_root/lht_shrink_peak/eco_lib.tcl

set layout [expr {[info exists ::env(LHT_CHECK_DB)] ? $::env(LHT_CHECK_DB) : "$build_dir/6_final.odb"}]
set unit_patterns [expr {[info exists ::env(LHT_ROOM_UNIT)] ? $::env(LHT_ROOM_UNIT) : {u_regs.* u_bridge_core.read_data*}}]
set grid [expr {[info exists ::env(LHT_ROOM_GRID)] ? $::env(LHT_ROOM_GRID) : {20.52 17.0 20.27 8.5}}]
read_db $layout
puts "room: $layout"

set block [ord::get_db_block]

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Data inputs of a cell, only D of a flop
proc data_nets {inst} {
  set nets {}
  set flop [scan_is_flop [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {$flop && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    lappend nets [$iterm getNet]
  }
  return $nets
}

# Sort the cells
set placed {}
set flops {}
set fill_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set fill_area [expr {$fill_area + [inst_area $inst]}]
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    lappend placed $inst
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
  if {[scan_is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "room: macro %s x %.2f to %.2f, y %.2f to %.2f um" [$inst getName] \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "room: core %.2f x %.2f um, row area %.1f um2, cells %d with %.1f um2, free %.1f um2 (%.1f%%), fill %.1f um2" \
  [um [$core dx]] [um [$core dy]] $row_area [llength $placed] $cell_area [expr {$row_area - $cell_area}] \
  [expr {100 * ($row_area - $cell_area) / $row_area}] $fill_area]

# Take the unit's flops and the logic that feeds only them
set members [dict create]
foreach inst $flops {
  if {[scan_matches [$inst getName] $unit_patterns]} {
    dict set members $inst flop
  }
}
if {[dict size $members] == 0} {
  error "room: no flop matches $unit_patterns"
}
set frontier [dict keys $members]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach net [data_nets $inst] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [dict exists $members $driver] || [is_sink_cell $driver]} {
        continue
      }
      set only_unit 1
      foreach out [output_nets $driver] {
        if {[llength [$out getBTerms]] > 0} {
          set only_unit 0
        }
        foreach iterm [$out getITerms] {
          if {[$iterm getInst] ne $driver && ![dict exists $members [$iterm getInst]]} {
            set only_unit 0
          }
        }
      }
      if {$only_unit} {
        dict set members $driver logic
        lappend next $driver
      }
    }
  }
  set frontier $next
}

set counts [dict create flop 0 logic 0]
set areas [dict create flop 0.0 logic 0.0]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set sum_x 0.0
set sum_y 0.0
dict for {inst kind} $members {
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [inst_area $inst]}]
  lassign [inst_center $inst] x y
  set x0 [expr {min($x0, $x)}]
  set y0 [expr {min($y0, $y)}]
  set x1 [expr {max($x1, $x)}]
  set y1 [expr {max($y1, $y)}]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set unit_x [expr {$sum_x / [dict size $members]}]
set unit_y [expr {$sum_y / [dict size $members]}]
set unit_centre [list $unit_x $unit_y]
puts [format "room: unit {%s} has %d flops (%.1f um2) and %d logic cells (%.1f um2)" $unit_patterns \
  [dict get $counts flop] [dict get $areas flop] [dict get $counts logic] [dict get $areas logic]]
puts [format "room: unit centre %.1f %.1f um, cell centres within x %.1f to %.1f and y %.1f to %.1f um" \
  $unit_x $unit_y $x0 $x1 $y0 $y1]

# Count fill as free room
set boxes [cell_boxes $placed]
puts [format "room: free %.1f um2 in the unit's box" [free_area $boxes $x0 $y0 $x1 $y1]]
foreach half {5 10 20} {
  puts [format "room: free %.1f um2 within %d um of the unit centre (a square of %d um)" \
    [free_area $boxes [expr {$unit_x - $half}] [expr {$unit_y - $half}] [expr {$unit_x + $half}] [expr {$unit_y + $half}]] \
    $half [expr {2 * $half}]]
}

proc leaf_line {net} {
  set driver [net_driver $net]
  set sinks [clock_sinks $net]
  if {$driver eq "NULL"} {
    return [format "%s: %d clock pins, no driver" [$net getName] $sinks]
  }
  set place [inst_center $driver]
  return [format "%s: %s %s at %.1f %.1f um, %.1f um from the unit centre, %d clock pins, from %s" [$net getName] \
    [$driver getName] [[$driver getMaster] getName] {*}$place [manhattan $place $::unit_centre] $sinks [clock_root $net]]
}

# List the leaves of the unit's flops and the ungated leaves nearest to it
set unit_leaves [dict create]
dict for {inst kind} $members {
  if {$kind eq "flop"} {
    dict incr unit_leaves [[$inst findITerm CLK] getNet]
  }
}
dict for {net count} $unit_leaves {
  puts "room: unit leaf, $count of its flops on [leaf_line $net]"
}
set leaves [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves $net 1
  }
}
set near {}
foreach net [dict keys $leaves] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [clock_root $net] ne "port $scan_clock_core"} {
    continue
  }
  lappend near [list [manhattan [inst_center $driver] $unit_centre] $net]
}
foreach entry [lrange [lsort -real -index 0 $near] 0 4] {
  puts "room: near leaf [leaf_line [lindex $entry 1]]"
}
set largest 0
foreach net [dict keys $leaves] {
  set largest [expr {max($largest, [clock_sinks $net])}]
}
puts "room: [llength $near] ungated leaf nets of [dict size $leaves], the largest with $largest clock pins"

# Trace the scan chains and find the unit's flops on them
set chain_of [dict create]
set chain 0
foreach chain_flops [trace_chains $block [expr {$scan_chains_core + 1}]] {
  set length 0
  set unit_positions {}
  foreach inst $chain_flops {
    incr length
    dict set chain_of $inst [list $chain $length]
    if {[dict exists $members $inst]} {
      lappend unit_positions $length
    }
  }
  set where [expr {[llength $unit_positions] > 0 ? "[llength $unit_positions] unit flops at [lindex $unit_positions 0] to [lindex $unit_positions end]" : "no unit flops"}]
  puts "room: chain $chain has $length flops, $where"
  incr chain
}

set nearest {}
dict for {inst place} $chain_of {
  lappend nearest [list [manhattan [inst_center $inst] $unit_centre] $inst {*}$place]
}
foreach entry [lrange [lsort -real -index 0 $nearest] 0 2] {
  lassign $entry distance inst chain position
  puts [format "room: chain %d link %d, %s, %.1f um from the unit centre" $chain $position [$inst getName] $distance]
}

# Report where each unit's flops lie
set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  set unit [expr {[string match u_* $name] ? [lindex [split $name .] 0] : "top"}]
  dict lappend units $unit $inst
}
dict for {unit insts} $units {
  set xs [lmap inst $insts {lindex [inst_center $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_center $inst] 1}]
  puts [format "room: unit %-16s %5d flops, x %.1f to %.1f, y %.1f to %.1f um" $unit [llength $insts] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Lay spare group sites on a grid where there is room, and find how far each flop is from one
lassign $grid pitch_x pitch_y first_x first_y
set group_area 1.589
set sites {}
for {set x $first_x} {$x < [um [$core xMax]]} {set x [expr {$x + $pitch_x}]} {
  for {set y $first_y} {$y < [um [$core yMax]]} {set y [expr {$y + $pitch_y}]} {
    set free [free_area $boxes [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}]]
    if {$free >= 2 * $group_area} {
      lappend sites [list $x $y $free]
    } else {
      puts [format "room: no site at %.1f %.1f um, %.1f um2 free within 3 um" $x $y $free]
    }
  }
}
foreach site $sites {
  puts [format "room: site at %.1f %.1f um, %.1f um2 free within 3 um" {*}$site]
}
set reach [dict create]
foreach inst $flops {
  set place [inst_center $inst]
  set best 1e9
  foreach site $sites {
    set best [expr {min($best, [manhattan $place $site])}]
  }
  set name [$inst getName]
  set unit [expr {[string match u_* $name] ? [lindex [split $name .] 0] : "top"}]
  if {![dict exists $reach $unit] || [lindex [dict get $reach $unit] 0] < $best} {
    dict set reach $unit [list $best {*}$place]
  }
}
set leaf_reach 0.0
set near_leaf 0
foreach site $sites {
  set best 1e9
  foreach entry $near {
    set best [expr {min($best, [manhattan [inst_center [net_driver [lindex $entry 1]]] $site])}]
  }
  set leaf_reach [expr {max($leaf_reach, $best)}]
  if {$best <= 20.0} {
    incr near_leaf
  }
}
puts [format "room: every site lies within %.1f um of an ungated leaf's driver, %d of them within 20 um" $leaf_reach $near_leaf]
puts [format "room: %d sites on a grid of %.2f x %.2f um from %.2f %.2f um, %.1f um2 of spare groups" [llength $sites] {*}$grid \
  [expr {[llength $sites] * $group_area}]]
dict for {unit farthest} $reach {
  puts [format "room: farthest flop of %-16s %.1f um from a site, at %.1f %.1f um" $unit {*}$farthest]
}
