# Metal revision: spare cell pins that held wires block
#
# A metal-only fix reaches a spare cell's pin through a via from the pin's
# layer to the routing layer above it, on a track of that layer. An access
# point is such a via whose cut lies on the pin's shape. The wires and vias
# of every net that the fix holds (all nets but the changed ones and the
# cell's own, the supply included) block an access point when they come
# closer than the layer's spacing to the via's shape on the pin's layer, on
# the cut layer or on the layer above, or on a routing layer closer along its
# direction than the end-to-end space of line ends. A cell is blocked when
#
#  - held wires block every access point of one of its signal pins, or
#  - they leave two of its pins access points on one track only, all closer
#    together than a via up between them needs (the two landings, the
#    landing of the via up and two spacings). Both wires must then leave the
#    track away from each other, and the router, which plans a cell's pin
#    access without the held wires, shorts them (the third routing attempt
#    of the plan, on spare_c00_r3_nand2_2).
#
# The layer above the pin must be one that the fix may route. Pins are
# judged as if each were on a net of its own.

namespace eval spare_access {
  variable grids
}

proc spare_access::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Closer than the spacing in both axes
proc spare_access::near {a b spacing} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  lassign $spacing spacing_x spacing_y
  expr {max($ax0 - $bx1, $bx0 - $ax1) < $spacing_x && max($ay0 - $by1, $by0 - $ay1) < $spacing_y}
}

# Spacing of a layer in x and y. Along a routing layer's direction two line
# ends need the end-to-end space of its end-of-line rules, which is larger
# than the plain spacing (31 nm against 18 on M2). The database of the
# router keeps no such rule, so it is read from the LEF58_SPACING property
# of the technology LEF.
proc spare_access::spacing {layer} {
  variable end_to_end
  if {![info exists end_to_end]} {
    set end_to_end [dict create]
    set dbu [[$layer getTech] getDbUnitsPerMicron]
    set file [open $::tech_lef]
    set name ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        continue
      }
      if {[regexp {ENDTOEND\s+([0-9.]+)} $line -> value] && $name ne ""} {
        set space [expr {round($value * $dbu)}]
        if {![dict exists $end_to_end $name] || [dict get $end_to_end $name] < $space} {
          dict set end_to_end $name $space
        }
      }
    }
    close $file
  }
  set space [$layer getSpacing]
  if {[$layer getType] ne "ROUTING" || ![dict exists $end_to_end [$layer getName]]} {
    return [list $space $space]
  }
  set along [expr {max($space, [dict get $end_to_end [$layer getName]])}]
  expr {[$layer getDirection] eq "HORIZONTAL" ? [list $along $space] : [list $space $along]}
}

proc spare_access::shifted {box x y} {
  lassign $box x0 y0 x1 y1
  list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

# Routing layers of a range such as M2-M4
proc spare_access::layer_range {tech range} {
  lassign [split $range -] low high
  set low [[$tech findLayer $low] getRoutingLevel]
  set high [[$tech findLayer $high] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# The default via up from a routing layer: a dict of the via's cut and upper
# layer names, its boxes by layer relative to its centre, and the box on the
# upper layer of the via above that one
proc spare_access::via_up {layer} {
  set tech [$layer getTech]
  set found {}
  foreach via [$tech getVias] {
    if {[$via isDefault] && [$via getBottomLayer] eq $layer} {
      set found $via
      break
    }
  }
  if {$found eq ""} {
    return {}
  }
  set upper [$found getTopLayer]
  set info [dict create lower [$layer getName] upper [$upper getName] boxes [dict create]]
  foreach box [$found getBoxes] {
    set box_layer [$box getTechLayer]
    if {[$box_layer getType] eq "CUT"} {
      dict set info cut [$box_layer getName]
    }
    dict set info boxes [$box_layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set info next_landing [dict get $info boxes [$upper getName]]
  foreach via [$tech getVias] {
    if {[$via isDefault] && [$via getBottomLayer] eq $upper} {
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $upper} {
          dict set info next_landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $info
}

# Tracks of a layer in x or y from low to high, the grids read once
proc spare_access::tracks {block layer axis low high} {
  variable grids
  set key [$layer getName],$axis
  if {![info exists grids($key)]} {
    set grid [$block findTrackGrid $layer]
    set grids($key) [expr {$grid eq "NULL" ? {} : ($axis eq "x" ? [$grid getGridX] : [$grid getGridY])}]
  }
  set first [lsearch -integer -sorted -bisect $grids($key) $low]
  if {$first < 0 || [lindex $grids($key) $first] < $low} {
    incr first
  }
  set last [lsearch -integer -sorted -bisect $grids($key) $high]
  return [lrange $grids($key) $first $last]
}

# Access points of one pin shape: {x y} of each via up whose cut lies on it,
# on a track of the upper layer. Along the tracks the via sits at the centre
# of a narrow shape, or on the lower layer's tracks of a wide one.
proc spare_access::shape_points {block shape info} {
  set tech [[$block getDb] getTech]
  lassign $shape x0 y0 x1 y1
  lassign [dict get $info boxes [dict get $info cut]] cx0 cy0 cx1 cy1
  set lower [$tech findLayer [dict get $info lower]]
  set upper [$tech findLayer [dict get $info upper]]
  set points {}
  if {[$upper getDirection] eq "HORIZONTAL"} {
    set along [expr {$x1 - $x0 <= $y1 - $y0 ? [list [expr {($x0 + $x1) / 2}]] \
      : [tracks $block $lower x [expr {$x0 - $cx0}] [expr {$x1 - $cx1}]]}]
    foreach y [tracks $block $upper y [expr {$y0 - $cy0}] [expr {$y1 - $cy1}]] {
      foreach x $along {
        if {$x + $cx0 >= $x0 && $x + $cx1 <= $x1} {
          lappend points [list $x $y]
        }
      }
    }
  } else {
    set along [expr {$y1 - $y0 <= $x1 - $x0 ? [list [expr {($y0 + $y1) / 2}]] \
      : [tracks $block $lower y [expr {$y0 - $cy0}] [expr {$y1 - $cy1}]]}]
    foreach x [tracks $block $upper x [expr {$x0 - $cx0}] [expr {$x1 - $cx1}]] {
      foreach y $along {
        if {$y + $cy0 >= $y0 && $y + $cy1 <= $y1} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

# Wire and via shapes of the nets not in free_nets, on the given layers,
# that reach into each box: a list, by box, of {net layer x0 y0 x1 y1}
proc spare_access::held_shapes {block boxes layers free_nets} {
  # Boxes by square of 2 um, and the squares of 20 um that hold any
  set size 2000
  set buckets [dict create]
  set windows [dict create]
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
      for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
        dict lappend buckets $i,$j $index
      }
    }
    set key [expr {$x0 / (10 * $size)}],[expr {$y0 / (10 * $size)}]
    if {[dict exists $windows $key]} {
      lassign [dict get $windows $key] wx0 wy0 wx1 wy1
      dict set windows $key [list [expr {min($wx0, $x0)}] [expr {min($wy0, $y0)}] [expr {max($wx1, $x1)}] [expr {max($wy1, $y1)}]]
    } else {
      dict set windows $key $box
    }
    incr index
  }
  set windows [dict values $windows]

  set found [lrepeat [llength $boxes] {}]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $free_nets $name]} {
      continue
    }
    set net_shapes {}
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            foreach box [$sbox getViaBoxes] {
              lappend net_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          } else {
            lappend net_shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    } else {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set bbox [$wire getBBox]
      set bbox [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      set hit 0
      foreach window $windows {
        if {[overlaps $window $bbox]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        continue
      }
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            lappend net_shapes [list [[$box getTechLayer] getName] {*}[shifted \
              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x $y]]
          }
        } else {
          lappend net_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach entry $net_shapes {
      lassign $entry layer x0 y0 x1 y1
      if {$layer ni $layers} {
        continue
      }
      set candidates {}
      for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
        for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
          if {[dict exists $buckets $i,$j]} {
            lappend candidates {*}[dict get $buckets $i,$j]
          }
        }
      }
      foreach index [lsort -integer -unique $candidates] {
        if {[overlaps [lindex $boxes $index] [lrange $entry 1 4]]} {
          lset found $index [linsert [lindex $found $index] end [list $name {*}$entry]]
        }
      }
    }
  }
  return $found
}

# Judge the cells insts for a fix routed on the layers of range (such as
# M2-M4), with the wires of changed_nets (a list of net names) not held.
# With own_free, the cells' own nets are routed again too, as a spare's are.
# A list of pin names in only_pins judges those pins alone, for a cell whose
# other pins keep their wires. Returns a dict from each blocked cell's name
# to the reason.
proc spare_access::blocked_cells {block insts range changed_nets {own_free 1} {only_pins {}}} {
  set tech [[$block getDb] getTech]
  set route_layers [layer_range $tech $range]
  set free_nets [dict create]
  foreach name $changed_nets {
    dict set free_nets $name 1
  }

  # Access points of every signal pin, and the layers that they touch
  set via_info [dict create]
  set layers {}
  set pins {}
  set margin 0
  foreach inst $insts {
    set transform [$inst getTransform]
    set inst_pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength $only_pins] && [$mterm getName] ni $only_pins} {
        continue
      }
      set points {}
      set reachable 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          if {![dict exists $via_info [$layer getName]]} {
            dict set via_info [$layer getName] [via_up $layer]
          }
          set info [dict get $via_info [$layer getName]]
          if {$info eq "" || [dict get $info upper] ni $route_layers} {
            continue
          }
          set reachable 1
          foreach name {lower cut upper} {
            if {[dict get $info $name] ni $layers} {
              lappend layers [dict get $info $name]
            }
          }
          dict for {name via_box} [dict get $info boxes] {
            foreach value $via_box {
              set margin [expr {max($margin, abs($value) + [tcl::mathfunc::max {*}[spacing [$tech findLayer $name]]])}]
            }
          }
          set rect [odb::Rect]
          $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $transform apply $rect
          foreach point [shape_points $block [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $info] {
            lappend points [list {*}$point [$layer getName]]
          }
        }
      }
      lappend inst_pins [list [$mterm getName] [lsort -unique $points] $reachable]
    }
    lappend pins $inst_pins
  }

  # Held shapes around each cell
  set boxes {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    lappend boxes [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
  }
  set held [held_shapes $block $boxes $layers $free_nets]

  set blocked [dict create]
  foreach inst $insts inst_pins $pins around $held {
    # The cell's own nets, the group's tie among them, are routed again
    set own [dict create]
    foreach iterm [$inst getITerms] {
      if {$own_free && [$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
    set free_points {}
    set reasons {}
    foreach pin $inst_pins {
      lassign $pin name points reachable
      set free {}
      set blockers {}
      foreach point $points {
        lassign $point x y lower
        set info [dict get $via_info $lower]
        set hits {}
        foreach entry $around {
          lassign $entry net layer
          if {[dict exists $own $net] || ![dict exists $info boxes $layer]} {
            continue
          }
          if {[near [shifted [dict get $info boxes $layer] $x $y] [lrange $entry 2 5] [spacing [$tech findLayer $layer]]]} {
            lappend hits $net
          }
        }
        if {[llength $hits]} {
          lappend blockers {*}$hits
        } else {
          lappend free $point
        }
      }
      if {!$reachable} {
        lappend reasons "$name has no shape below the layers $range"
      } elseif {![llength $free]} {
        lappend reasons "every access point of $name is blocked ([join [lsort -unique $blockers] {, }])"
      }
      lappend free_points [list $name $free [lsort -unique $blockers]]
    }

    # Two pins left on one track, too close for a via up between them
    for {set first_index 0} {$first_index < [llength $free_points]} {incr first_index} {
      set first [lindex $free_points $first_index]
      foreach second [lrange $free_points [expr {$first_index + 1}] end] {
        lassign $first name_a free_a blockers_a
        lassign $second name_b free_b blockers_b
        if {![llength $free_a] || ![llength $free_b]} {
          continue
        }
        set info [dict get $via_info [lindex $free_a 0 2]]
        set upper [$tech findLayer [dict get $info upper]]
        set horizontal [expr {[$upper getDirection] eq "HORIZONTAL"}]
        set across [lsort -unique [lmap point [concat $free_a $free_b] {lindex $point [expr {$horizontal ? 1 : 0}]}]]
        set along [lmap point [concat $free_a $free_b] {lindex $point [expr {$horizontal ? 0 : 1}]}]
        lassign [dict get $info boxes [dict get $info upper]] lx0 ly0 lx1 ly1
        lassign [dict get $info next_landing] nx0 ny0 nx1 ny1
        set room [expr {$horizontal ? ($lx1 - $lx0) + ($nx1 - $nx0) : ($ly1 - $ly0) + ($ny1 - $ny0)}]
        set room [expr {$room + 2 * [$upper getSpacing]}]
        set span [expr {[tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along]}]
        if {[llength $across] == 1 && $span < $room} {
          set dbu [$block getDbUnitsPerMicron]
          lappend reasons [format "%s and %s are left with one %s track (%s %.3f um), %.3f um apart, under %.3f um; held: %s" \
            $name_a $name_b [dict get $info upper] [expr {$horizontal ? "y" : "x"}] [expr {double($across) / $dbu}] \
            [expr {double($span) / $dbu}] [expr {double($room) / $dbu}] \
            [join [lsort -unique [concat $blockers_a $blockers_b]] {, }]]
        }
      }
    }
    if {[llength $reasons]} {
      dict set blocked [$inst getName] [join $reasons "; "]
    }
  }
  return $blocked
}
