# Spare cell groups

# Group content, for a delayed and qualified enable or two or three smaller fixes
set spare_group {
  inv   INVx1_ASAP7_75t_L   4
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  flop  DFFHQNx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch {20.52 17.0}
set spare_first {20.27 8.5}
set spare_reach 3.0
set spare_leaf_reach 20.0

set group_area [master_area [$db findMaster $spare_tie]]
foreach {kind master_name count} $spare_group {
  set group_area [expr {$group_area + $count * [master_area [$db findMaster $master_name]]}]
}

# Qualify the grid points on the layout as it stands after the new cells
set core [$block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
lassign $spare_first first_x first_y
set boxes [cell_boxes [$block getInsts]]
set points {}
set column 0
for {set x $first_x} {$x < [um [$core xMax]]} {set x [expr {$x + $pitch_x}]} {
  set row 0
  for {set y $first_y} {$y < [um [$core yMax]]} {set y [expr {$y + $pitch_y}]} {
    set free [free_area $boxes [expr {$x - $spare_reach}] [expr {$y - $spare_reach}] [expr {$x + $spare_reach}] \
      [expr {$y + $spare_reach}]]
    if {$free >= 2 * $group_area} {
      lappend points [list $column $row $x $y $free]
    } else {
      puts [format "spares: no group at column %d row %d (%.2f %.2f um), %.1f um2 free within %.0f um" \
        $column $row $x $y $free $spare_reach]
    }
    incr row
  }
  incr column
}

# Place the groups, their inputs tied low
set spare_cells {}
set spare_flops {}
set spare_leaf_use [dict create]
foreach point $points {
  lassign $point column row x y free
  set prefix [format "spare_c%02d_r%d" $column $row]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master_name count} $spare_group {
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect $low
        }
      }
      lappend members $inst
      if {$kind eq "flop"} {
        lappend spare_flops $inst
      }
    }
  }
  foreach inst $members {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  lappend spare_cells {*}$members
}
detailed_placement

# Clock the spare flops from the nearest ungated leaf, or tie their clocks low
set unclocked {}
foreach inst $spare_flops {
  set clock [$inst findITerm CLK]
  if {$spare_clock eq "tie"} {
    $clock connect [$block findNet [regsub {_flop_\d+$} [$inst getName] _low]]
    continue
  }
  set best [nearest_leaf [inst_center $inst] $leaves $leaf_limit $spare_leaf_reach]
  if {$best eq "NULL"} {
    lappend unclocked $inst
    continue
  }
  $clock connect $best
  touch $best
  dict incr spare_leaf_use $best
}
foreach inst $unclocked {
  puts [format "spares: no leaf within %.0f um of %s, which is left out" $spare_leaf_reach [$inst getName]]
  set spare_cells [lsearch -all -inline -not -exact $spare_cells $inst]
  set spare_flops [lsearch -all -inline -not -exact $spare_flops $inst]
  odb::dbInst_destroy $inst
}
puts "spares: clocks of [llength $spare_flops] spare flops [expr {$spare_clock eq "tie" ? "tied low" : "on [dict size $spare_leaf_use] leaves"}]"

# Keep the gates, ties and tie nets from repair; the flops stay free
foreach inst $spare_cells {
  if {[string match *_tie [$inst getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
  if {![scan_is_flop [$inst getMaster]]} {
    $inst setDoNotTouch 1
  }
  $inst setPlacementStatus LOCKED
}
set file [open $build_dir/eco_spares.txt w]
puts $file [join [lmap inst $spare_cells {$inst getName}] "\n"]
close $file

# Report the groups and how far each flop of the block is from one
set spare_area 0.0
foreach inst $spare_cells {
  set spare_area [expr {$spare_area + [inst_area $inst]}]
}
set farthest 0.0
set farthest_flop ""
foreach inst [$block getInsts] {
  if {![scan_is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set place [inst_center $inst]
  set nearest 1e9
  foreach point $points {
    set nearest [expr {min($nearest, [manhattan $place [lrange $point 2 3]])}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop [$inst getName]
  }
}
puts [format "spares: %d groups of %.3f um2 on a grid of %.2f x %.2f um from %.2f %.2f um, %d cells, %.1f um2" \
  [llength $points] $group_area $pitch_x $pitch_y $first_x $first_y [llength $spare_cells] $spare_area]
puts [format "spares: every flop lies within %.1f um of a group, the farthest is %s" $farthest $farthest_flop]
