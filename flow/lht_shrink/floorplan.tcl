# Shrink floorplan stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/read_design.tcl

set start [expr {[info exists ::env(LHT_START)] ? $::env(LHT_START) : "$project_root/build/lht/6_final.odb"}]

# Read the closing layout of lht
read_stage_design $start -dont_use $dont_use_cells
puts "shrink: starting from $start"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc plan_figure {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL" || $property eq ""} {
    error "shrink: $::start has no $name; it was not made by lht's floorplan stage"
  }
  return [$property getValue]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Take a buffer out and join its two nets. The net that keeps its name is the
# one with a port or a cell held for placement, since neither may be reconnected.
proc net_is_held {net inst} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  if {![net_is_held $output $inst]} {
    set keep $input
    set drop $output
  } elseif {![net_is_held $input $inst]} {
    set keep $output
    set drop $input
  } else {
    return 0
  }
  odb::dbInst_destroy $inst
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  foreach bterm [$drop getBTerms] {
    $bterm connect $keep
  }
  odb::dbNet_destroy $drop
  return 1
}

# Outline of the start and of the shrunk block
set full_height [plan_figure plan_full_height]
set strip [plan_figure plan_strip_height]
set macro_halo [plan_figure plan_macro_halo]
set die [$block getDieArea]
set width [um [$die dx]]
if {abs([um [$die dy]] - $full_height) > 0.001} {
  error "shrink: $start is [um [$die dy]] um tall, expected lht's $full_height um"
}
set height [expr {$full_height - $strip}]
puts [format "shrink: %.2f x %.2f um to %.2f x %.2f um, %.2f um off the south edge" \
  $width $full_height $width $height $strip]

# Remove fill, taps and endcaps
set removed [dict create fill 0 tap 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
    dict incr removed fill
  } elseif {$master eq $tap_cell} {
    odb::dbInst_destroy $inst
    dict incr removed tap
  }
}

# Remove the wires, the guides and the grid
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  $net clearGuides
  $net setNonDefaultRule NULL
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "shrink: removed [dict get $removed fill] fill and [dict get $removed tap] tap cells, wires of $wired nets and the grid"

# Remove the clock trees, found from the clock ports through buffers and clock gates.
# Port buffers are kept, since placement holds them.
set tree_buffers {}
set work [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      if {![$inst isDoNotTouch]} {
        lappend tree_buffers $inst
      }
      lappend work [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend work [[$inst findITerm GCLK] getNet]
    }
  }
}
set bypassed 0
foreach inst $tree_buffers {
  incr bypassed [bypass_buffer $inst]
}
puts "shrink: removed $bypassed of [llength $tree_buffers] clock tree buffers"

# Remove the hold buffers, which suit the old tree; the clock stage repairs hold again
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [is_buffer $inst] && ![$inst isDoNotTouch]} {
    lappend hold_buffers $inst
  }
}
set bypassed 0
foreach inst $hold_buffers {
  incr bypassed [bypass_buffer $inst]
}
puts "shrink: removed $bypassed of [llength $hold_buffers] hold buffers"

# Remove the rows and tracks
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}

# Check that the banks stand on the south edge; they keep their place there
set macro_top 0.0
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] != [$die yMin]} {
      error "shrink: [$inst getName] is not flush with the south edge of $start"
    }
    set macro_top [expr {max($macro_top, [um [$box yMax]])}]
    incr banks
  }
}
if {$banks != 8} {
  error "shrink: expected eight SRAM banks in $start, found $banks"
}

# Move the cells. Cells up to the top of the macro halos keep their place over
# the south edge, with the banks. The band above is squeezed into the shorter
# outline, so that the north band keeps its place under the north edge.
set squeeze_from [expr {$macro_top + $macro_halo}]
set squeeze [expr {($height - $squeeze_from) / ($full_height - $squeeze_from)}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set y [um $y]
  if {$y < $squeeze_from} {
    continue
  }
  set cell_height [um [$master getHeight]]
  set y [expr {$squeeze_from + ($y - $squeeze_from) * $squeeze}]
  set y [expr {min($y, $height - $cell_height)}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [dbu $y]
  incr moved
}
puts [format "shrink: %d cells above %.2f um squeezed by %.3f" $moved $squeeze_from $squeeze]

# Shift every pin but the south ones down by the strip, which keeps it in place on the chip
set shifted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "shrink: pin [$bterm getName] is not placed in $start"
  }
  foreach bpin $pins {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lindex $boxes 0 2] == [$die yMin]} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer $x0 [expr {$y0 - [dbu $strip]}] $x1 [expr {$y1 - [dbu $strip]}]
    }
    $bpin setPlacementStatus $status
    incr shifted
  }
}
puts "shrink: $shifted pins shifted down by $strip um"

# New outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Lay the M4 tracks on the chip's grid. The strip is no multiple of the M4
# pitch, so the kit's tracks would leave the east and west pins, which keep
# their place on the chip, off track, and M4 allows wires on tracks only.
set m4 [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set m4_grid [$block findTrackGrid $m4]
set m4_offset [um [lindex [$m4_grid getGridY] 0]]
set m4_pitch [um [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
set chip_offset [expr {fmod($m4_offset - fmod($strip, $m4_pitch) + $m4_pitch, $m4_pitch)}]
if {$chip_offset < 0.001} {
  set chip_offset $m4_pitch
}
set m4_x_grid [$m4_grid getGridX]
set m4_x_offset [um [lindex $m4_x_grid 0]]
set m4_x_pitch [um [expr {[lindex $m4_x_grid 1] - [lindex $m4_x_grid 0]}]]
odb::dbTrackGrid_destroy $m4_grid
make_tracks $pin_layer_horizontal -x_offset $m4_x_offset -x_pitch $m4_x_pitch -y_offset $chip_offset -y_pitch $m4_pitch
puts [format "shrink: %s tracks from %.3f um, every %.3f um, on the chip's grid" $pin_layer_horizontal $chip_offset $m4_pitch]

# Raise the banks by the same fraction of a pitch, so that their M4 pins stay on track
set bank_lift [expr {fmod($chip_offset - $m4_offset + $m4_pitch, $m4_pitch)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [dbu $bank_lift]}]
    $inst setPlacementStatus FIRM
  }
}
puts [format "shrink: banks raised by %.3f um" $bank_lift]

# Insert taps and build the grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
clear_global_connect
source $flow_root/lib/pdn.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move the north band with the north edge
set group [$block findGroup north_band]
set region [$block findRegion north_band]
if {$group ne "NULL" && $region ne "NULL"} {
  set members [$group getInsts]
  set box [lindex [$region getBoundaries] 0]
  set band [list [$box xMin] [expr {[$box yMin] - [dbu $strip]}] [$box xMax] [expr {[$box yMax] - [dbu $strip]}]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block north_band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$band
  set group [odb::dbGroup_create $region north_band]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "shrink: region north_band box {%s} holds %d cells" [join [lmap value $band {format %.2f [um $value]}] " "] \
    [llength $members]]
}

write_db $build_dir/2_floorplan.odb
