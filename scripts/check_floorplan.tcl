# Floorplan and scan check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lht setup.tcl]
source $flow_root/lib/scan_swap.tcl
source $flow_root/lib/scan_stitch.tcl

set layout [expr {[info exists ::env(LHT_CHECK_DB)] ? $::env(LHT_CHECK_DB) : "$build_dir/3_place.odb"}]
read_db $layout
puts "check: $layout ($config)"
if {[info exists ::env(LHT_CHECK_EDIT)]} {
  puts "check: applying $::env(LHT_CHECK_EDIT)"
  source $::env(LHT_CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

# The peak outline is lht_shrink with the flops of PEAK added to one chain and
# spare flops, which stay off the chains. Its metal revision keeps every cell
# and chain of the peak outline, and uses spare gates only. The 1 GHz grade
# has spare flops of its own off the chains.
set shrunk [expr {$config in {lht_shrink lht_shrink_peak lht_shrink_peak_metal lht_fast}}]
set peak [expr {$config in {lht_shrink_peak lht_shrink_peak_metal}}]
set eco_flops [expr {$peak ? {u_regs.peak*} : {}}]
set spare_flops [expr {$peak || $config eq "lht_fast" ? {spare_*_flop_*} : {}}]

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "check: MISS $message"
    incr ::misses
    return 0
  }
  return 1
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc property {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL" || $property eq ""} {
    error "check: the layout has no $name; it was not made by the floorplan stage"
  }
  return [$property getValue]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Tell whether the centre of a pin shape lies on a track of the layer, in y
# for the horizontal tracks or in x for the vertical ones
proc on_track {box layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  return [expr {[lsearch -exact -integer $tracks $centre] >= 0}]
}

# Outline and utilization
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set full_height [property plan_full_height]
set strip [property plan_strip_height]
set halo [property plan_macro_halo]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set expected_height [expr {$shrunk ? $full_height - $strip : $full_height}]
# The 1 GHz grade's netlist is larger on the shrunk outline, at 56% as planned
set expected_utilization [expr {$config eq "lht_fast" ? 0.56 : ($shrunk ? 0.55 : 0.50)}]
set tolerance [expr {$shrunk ? 0.02 : 0.005}]
expect {abs($height - $expected_height) < 0.001} "core height $height um, expected $expected_height um"
expect {abs($full_height / $width - 0.25) < 0.01} "outline aspect [format %.3f [expr {$width / $full_height}]]:1, expected 4:1"
expect {$strip >= 0.06 * $full_height && round($strip / $row_height) % 2 == 0} \
  "shrink strip $strip um is not 6% of the height in an even number of rows"

set macros {}
set macro_area 0.0
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [expr {$width * $height - $macro_area}]
set planned [expr {[property plan_cell_area] / $free_area}]
set placed [expr {$cell_area / $free_area}]
puts [format "check: utilization %.1f%% as planned, %.1f%% placed, %d taps" [expr {100 * $planned}] [expr {100 * $placed}] $taps]
expect {abs($planned - $expected_utilization) <= $tolerance} \
  [format "planned utilization %.1f%%, expected %.0f%%" [expr {100 * $planned}] [expr {100 * $expected_utilization}]]
expect {$taps > 0} "no tap cells"

# Macros: one row on the south edge, mirrored pairs, middle third free
set banks {}
foreach inst $macros {
  regexp {\[(\d+)\\?\]} [$inst getName] -> bank
  lappend banks [list $bank $inst]
}
set macros [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
expect {[llength $macros] == 8} "[llength $macros] SRAMs, expected 8"
set keepouts {}
set previous -1
set m4 [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
foreach inst $macros bank {0 1 2 3 4 5 6 7} {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], expected $orientation"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is [$inst getPlacementStatus], not fixed"
  # The shrink raises the banks by under one M4 pitch, to keep their M4 pins on the chip's tracks
  if {$shrunk} {
    expect {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $m4_pitch} \
      "$name stands [um [expr {[$box yMin] - [$core yMin]}]] um above the south edge, an M4 pitch or more"
  } else {
    expect {[$box yMin] == [$core yMin]} "$name is not flush with the south edge"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {![on_track [$iterm getBBox] $m4 y]} {
      incr off_track
    }
  }
  expect {$off_track == 0} "$name has $off_track signal pins off the M4 tracks"
  expect {$x0 > $previous} "$name is out of bank order"
  expect {$bank < 4 ? $x1 <= $width / 3.0 : $x0 >= 2.0 * $width / 3.0} "$name is not in its third of the width"
  expect {[$box xMin] % [[[lindex [$block getRows] 0] getSite] getWidth] == 0} "$name is off the site grid"
  set previous $x0
  lappend keepouts [list [expr {$x0 - $halo}] [expr {[um [$box yMin]] - $halo}] [expr {$x1 + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
foreach pair {0 1 2 3} {
  set west [[lindex $macros [expr {2 * $pair}]] getBBox]
  set east [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  expect {$channel >= [property plan_channel_width] - 0.06} "channel of pair $pair is $channel um"
}

# Keep-outs: no rows and no cells in the halos
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlaps $row_box $keepout]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cell_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlaps $cell_box $keepout]} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders rows or cells inside a macro halo"

# Pins by interface and edge
set chip_offset [expr {$shrunk ? $strip : 0.0}]
set shrunk_macro_top [expr {[lindex $keepouts 0 3] - $halo + $strip}]
set other_outline [expr {$shrunk ? -$strip : $strip}]
set rules {
  {lk0_* top M5 0.0 0.5} {up0_* top M5 0.0 0.5} {lk1_* top M5 0.5 1.0} {up1_* top M5 0.5 1.0}
  {clk top M5 0.45 0.55} {rst_n top M5 0.45 0.55}
  {mp_* bottom M5 0.333 0.667} {rt_* bottom M5 0.333 0.667} {bu_* bottom M5 0.333 0.667}
  {ahb_* left M4 {} {}} {hclk left M4 {} {}} {scan_* right M4 {} {}}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        expect {[[$box getTechLayer] getName] in $supply_pin_layers} "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {![expect {[llength $rule] > 0} "pin $name belongs to no interface"]} {
    continue
  }
  lassign $rule pattern edge layer from to
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {![expect {$box ne ""} "pin $name is not placed"]} {
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set on_layer [[$box getTechLayer] getName]
  switch $edge {
    top {set at_edge [expr {abs($y - $height) < 0.5}]}
    bottom {set at_edge [expr {$y < 0.5}]}
    left {set at_edge [expr {$x < 0.5}]}
    right {set at_edge [expr {abs($x - $width) < 0.5}]}
  }
  expect {$at_edge && $on_layer eq $layer} "pin $name at ($x, $y) on $on_layer, expected the $edge edge on $layer"
  set axis [expr {$edge in {left right} ? "y" : "x"}]
  expect {[on_track $box [$box getTechLayer] $axis]} "pin $name at ($x, $y) is off the $on_layer tracks"
  if {$from ne ""} {
    expect {$x >= $from * $width && $x <= $to * $width} "pin $name at x $x um is outside its stretch of the $edge edge"
  } else {
    set chip_y [expr {$y + $chip_offset}]
    expect {$chip_y >= $full_height - 20.0} "pin $name at y $y um is below the upper 20 um of its edge"
    expect {$chip_y >= $shrunk_macro_top + 5.0} \
      "pin $name at y $y um is less than 5 um above the shrunk outline's macro row (top [format %.2f [expr {$shrunk_macro_top - $chip_offset}]] um)"
    set pin_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
      foreach shift [list 0.0 $other_outline] {
        lassign $keepout kx0 ky0 kx1 ky1
        expect {![overlaps $pin_box [list $kx0 [expr {$ky0 + $shift}] $kx1 [expr {$ky1 + $shift}]]]} \
          "pin $name lies in a macro keep-out"
      }
    }
  }
}
puts "check: [llength [$block getBTerms]] pins checked"

# Routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
expect {[[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel] <= 7} "signal layers reach $top_signal"
expect {[[[ord::get_db_tech] findLayer $top_clock] getRoutingLevel] <= 7} "clock layers reach $top_clock"
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer $supply_pin_layers {
    expect {$layer in $layers} "$net has no pin on $layer"
  }
}

# Scan chains traced from scan_in to scan_out, through the buffers and
# inverters that repair puts on them (the clock inverters too, since repair
# takes CKINVDC cells for data)
set chain_cells {^(BUF|INV|CKINV|HB)}

proc scan_input_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp $::chain_cells [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [scan_is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
set pairs [stitch_synchronizer_pairs $flops $synchronizer_patterns]
set seen [dict create]
set lengths {}
set added {}
for {set chain 0} {$chain <= $scan_chains_core} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clock [expr {$chain < $scan_chains_core ? $scan_clock_core : $scan_clock_fabric}]
  set length 0
  set eco_length 0
  set last NULL
  while {1} {
    set next [scan_input_behind $net]
    if {[llength $next] > 1} {
      expect 0 "chain $chain forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
    }
    set next [lindex $next 0]
    if {$next eq "" || [dict exists $seen $next]} {
      break
    }
    dict set seen $next $chain
    if {[stitch_clock_port $next] ne $clock} {
      expect 0 "chain $chain holds [$next getName], which is not on $clock"
    }
    set last $next
    if {$eco_flops ne {} && [string match $eco_flops [$next getName]]} {
      incr eco_length
    } else {
      incr length
    }
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  lappend added $eco_length
  expect {$last ne "NULL"} "chain $chain is empty"
  if {$last ne "NULL"} {
    expect {![dict exists $pairs $last]} "chain $chain ends on the synchronizer stage [$last getName]"
    set reached 0
    set front [list $net]
    for {set depth 0} {$depth < 12 && !$reached && [llength $front] > 0} {incr depth} {
      set next_front {}
      foreach front_net $front {
        foreach bterm [$front_net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set reached 1
          }
        }
        foreach iterm [$front_net getITerms] {
          if {[$iterm isInputSignal] && [regexp $chain_cells [[[$iterm getInst] getMaster] getName]]} {
            lappend next_front [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set front $next_front
    }
    expect {$reached} "chain $chain does not reach scan_out\[$chain\]"
  }
}
set core_lengths [lrange $lengths 0 end-1]
puts "check: chain lengths $lengths"
if {$eco_flops ne {}} {
  puts "check: flops added by the ECO on each chain $added"
}
expect {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
  "chains 0 to [expr {$scan_chains_core - 1}] differ in length ($core_lengths)"
expect {[dict size $seen] == [llength $flops]} "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
set plain [scan_kept_flops $scan_keep_plain]
expect {[llength $plain] == 2} "[llength $plain] plain flops, expected the two reset synchronizer stages"
set others 0
set spares 0
foreach inst [$block getInsts] {
  if {[scan_is_flop [$inst getMaster]] && [$inst findITerm SI] eq "NULL" && $inst ni $plain} {
    if {$spare_flops ne {} && [string match $spare_flops [$inst getName]]} {
      incr spares
    } else {
      incr others
    }
  }
}
expect {$others == 0} "$others flops outside the reset synchronizer are not scan flops"
if {$spare_flops ne {}} {
  puts "check: $spares spare flops off the chains"
}

# Overlay left to the placer
foreach region [$block getRegions] {
  expect {[$region getName] ne "overlay"} "the overlay is fenced; the plan leaves it to the placer"
}

if {$misses > 0} {
  puts "check: FAIL, $misses misses"
  exit 1
}
puts "check: PASS"
