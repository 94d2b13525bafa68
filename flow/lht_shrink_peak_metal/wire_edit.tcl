# Metal revision: wires of a net that loses a pin
#
# The router's DEF gives each segment, via and patch rectangle a path of its
# own in the database, so pieces of a wire can be taken off one path at a
# time and the rest written back unchanged.

namespace eval wire_edit {}

# Paths of a net's wire, each a list of elements
proc wire_edit::paths {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend paths [list [list path [$decoder getLayer] [$decoder getWireType]]]
        continue
      } \
      $odb::dbWireDecoder_POINT {
        set element [list point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set element [list point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set element [list tech_via [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        set element [list rect {*}[$decoder getRect]]
      } \
      default {
        error "wire: [$net getName]: the wire holds an element ($opcode) that the rewrite does not copy"
      }
    lset paths end [linsert [lindex $paths end] end $element]
  }
  return $paths
}

# Nodes {layer x y} that a path touches, whether it reaches above the routing
# level top_level, and whether it is a patch rectangle
proc wire_edit::nodes {path top_level} {
  set nodes {}
  set layer [lindex $path 0 1]
  set high [expr {[$layer getRoutingLevel] > $top_level}]
  set rect 0
  foreach element [lrange $path 1 end] {
    switch [lindex $element 0] {
      point {
        lassign [lrange $element 1 2] x y
        lappend nodes [list $layer $x $y]
      }
      tech_via {
        set via [lindex $element 1]
        set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        lappend nodes [list $layer $x $y]
        set high [expr {$high || [[$via getTopLayer] getRoutingLevel] > $top_level}]
      }
      rect {
        set rect 1
      }
    }
  }
  list [lsort -unique $nodes] $high $rect
}

# Paths that touch a node, each as {index kind}: end, through (the node lies
# inside a segment) or rect
proc wire_edit::touching {node paths} {
  lassign $node layer x y
  set found {}
  set index 0
  foreach path $paths {
    if {$path eq ""} {
      incr index
      continue
    }
    if {[lsearch -exact [lmap element $path {lindex $element 0}] rect] >= 0} {
      lassign [lrange [lindex $path 1] 1 2] px py
      if {[lindex $path 0 1] eq $layer && $px == $x && $py == $y} {
        lappend found [list $index rect]
      }
      incr index
      continue
    }
    set path_layer [lindex $path 0 1]
    set previous {}
    foreach element [lrange $path 1 end] {
      switch [lindex $element 0] {
        point {
          lassign [lrange $element 1 2] px py
          if {$path_layer eq $layer} {
            if {$px == $x && $py == $y} {
              lappend found [list $index end]
            } elseif {$previous ne "" && $x >= min([lindex $previous 0], $px) && $x <= max([lindex $previous 0], $px) \
                && $y >= min([lindex $previous 1], $py) && $y <= max([lindex $previous 1], $py)} {
              lappend found [list $index through]
            }
          }
          set previous [list $px $py]
        }
        tech_via {
          set via [lindex $element 1]
          set path_layer [expr {[[$via getBottomLayer] getName] eq [$path_layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
          if {$path_layer eq $layer && [lindex $previous 0] == $x && [lindex $previous 1] == $y} {
            lappend found [list $index end]
          }
        }
      }
    }
    incr index
  }
  lsort -unique $found
}

proc wire_edit::on_boxes {node boxes} {
  lassign $node layer x y
  foreach box $boxes {
    lassign $box box_layer x0 y0 x1 y1
    if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Shapes of a cell pin in the die, as {layer x0 y0 x1 y1}
proc wire_edit::pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# Whether a net's wire reaches above the routing level top_level
proc wire_edit::high {net top_level} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  foreach path [paths $net] {
    if {[lindex [nodes $path $top_level] 1]} {
      return 1
    }
  }
  return 0
}

# Take a moved pin's wires off its old net: the vias onto the pin, then each
# piece up to top_level that was left hanging, back to where the wire
# branches or meets another pin. A piece that holds up a via above
# top_level stays with it, since those masks may not change. Returns the
# number of paths taken off.
proc wire_edit::detach {net iterm top_level} {
  set paths [paths $net]
  set moved [pin_boxes $iterm]
  set kept {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend kept {*}[pin_boxes $other]
    }
  }

  # Start from the vias onto the moved pin
  set queue {}
  set index 0
  foreach path $paths {
    lassign [nodes $path $top_level] path_nodes high rect
    if {!$high && !$rect && [lsearch -exact [lmap element $path {lindex $element 0}] tech_via] >= 0} {
      foreach node $path_nodes {
        if {[on_boxes $node $moved]} {
          lappend queue $index
          break
        }
      }
    }
    incr index
  }

  # Follow the pieces left hanging
  set removed 0
  set removed_paths {}
  while {[llength $queue]} {
    set queue [lassign $queue index]
    set path [lindex $paths $index]
    if {$path eq ""} {
      continue
    }
    lappend removed_paths $path
    lset paths $index {}
    incr removed
    foreach node [lindex [nodes $path $top_level] 0] {
      if {[on_boxes $node $kept] || [on_boxes $node $moved]} {
        continue
      }
      set wires {}
      set rects {}
      set through 0
      foreach entry [touching $node $paths] {
        lassign $entry other kind
        switch $kind {
          end {lappend wires $other}
          rect {lappend rects $other}
          through {set through 1}
        }
      }
      if {$through || [llength $wires] != 1} {
        if {!$through && ![llength $wires]} {
          lappend queue {*}$rects
        }
        continue
      }
      set next [lindex $wires 0]
      lassign [nodes [lindex $paths $next] $top_level] next_nodes next_high
      set holds_high 0
      foreach next_node $next_nodes {
        foreach entry [touching $next_node $paths] {
          lassign $entry other kind
          if {$other != $next && $kind ne "rect" && [lindex [nodes [lindex $paths $other] $top_level] 1]} {
            set holds_high 1
          }
        }
      }
      if {!$next_high && !$holds_high} {
        lappend queue $next {*}$rects
      }
    }
  }

  # Keep the metal of a removed via on a layer where the kept wire still
  # lands, so that the kept shape has the area that it had
  set patches {}
  foreach path $removed_paths {
    set layer [lindex $path 0 1]
    set x ""
    foreach element [lrange $path 1 end] {
      switch [lindex $element 0] {
        point {
          lassign [lrange $element 1 2] x y
        }
        tech_via {
          set via [lindex $element 1]
          foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
            if {![llength [touching [list $side $x $y] $paths]]} {
              continue
            }
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $side} {
                lappend patches [list [list path $side [lindex $path 0 2]] [list point $x $y] \
                  [list rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
              }
            }
          }
          set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
  }
  lappend paths {*}$patches

  # Write the wire anew without them
  odb::dbWire_destroy [$net getWire]
  write $net $paths
  return $removed
}

# Write paths as a net's wire
proc wire_edit::write {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    foreach element $path {
      set arguments [lrange $element 1 end]
      switch [lindex $element 0] {
        path {$encoder newPath {*}$arguments}
        point {$encoder addPoint {*}$arguments}
        tech_via {$encoder addTechVia {*}$arguments}
        rect {$encoder addRect {*}$arguments}
      }
    }
  }
  $encoder end
}
