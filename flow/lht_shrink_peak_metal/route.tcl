# Metal revision: route the changed nets

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lht_shrink_peak_metal/patch.tcl
source $flow_root/lht_shrink_peak_metal/wire_edit.tcl
source $flow_root/lht_shrink_peak_metal/spare_access.tcl

read_stage_design $build_dir/1_eco.odb -corners both -constraints propagated
set block [ord::get_db_block]

# Nets whose connections the patch made or cut
set changed {}
set cut {}
set made {}
foreach line [split [read [set file [open $build_dir/eco_patch.tsv]]] "\n"] {
  switch [lindex $line 0] {
    net {
      lappend changed [$block findNet [lindex $line 1]]
    }
    cut {
      lappend cut [lrange $line 1 3]
    }
    make {
      lappend made [lrange $line 1 3]
    }
  }
}
close $file
puts "route: [llength $changed] changed nets"

# Take the old wires off the nets that lost a pin, since they still reach it.
# The nets that only gained one keep theirs, and get a branch. A net wired
# above the patch's layers loses only the wires that led to the pin.
set top_level [[[ord::get_db_tech] findLayer [lindex [split $patch_layers -] 1]] getRoutingLevel]
foreach entry [lsort -unique $cut] {
  lassign $entry inst_name pin name
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![wire_edit::high $net $top_level]} {
    odb::dbWire_destroy [$net getWire]
    puts "route: wires of $name taken off"
    continue
  }
  set removed [wire_edit::detach $net [[$block findInst $inst_name] findITerm $pin] $top_level]
  if {!$removed} {
    error "route: no wire of $name reaches $inst_name/$pin"
  }
  puts "route: $removed pieces of the wire of $name to $inst_name/$pin taken off"
}

# A net wired above the patch's layers keeps its wires, since the router
# would route it anew within them. Each pin that it gains gets a branch net
# of its own with the nearest cell pin of the net whose cell the held wires,
# the net's own among them, leave room to reach. The router connects the
# branch on the patch's layers, and it joins the net again after routing.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    $other setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc distance {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set branches {}
set gained [dict create]
foreach entry $made {
  lassign $entry inst_name pin name
  set net [$block findNet $name]
  if {[wire_edit::high $net $top_level]} {
    dict lappend gained $name [[$block findInst $inst_name] findITerm $pin]
  }
}
dict for {name iterms} $gained {
  set net [$block findNet $name]
  foreach iterm $iterms {
    set candidates {}
    foreach other [$net getITerms] {
      if {$other ni $iterms && [$other isInputSignal] && [[[$other getInst] getMaster] getType] eq "CORE"} {
        lappend candidates [list $other [distance $other $iterm]]
      }
    }
    set branch [odb::dbNet_create $block "branch_[llength $branches]_$name"]
    move_pin $iterm $branch
    set anchor ""
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 7] {
      set other [lindex $candidate 0]
      move_pin $other $branch
      set blocked [spare_access::blocked_cells $block [list [$other getInst]] $patch_layers [list [$branch getName]] 0 \
        [list [[$other getMTerm] getName]]]
      if {![dict size $blocked]} {
        set anchor $other
        break
      }
      puts "route: [[$other getInst] getName] is no branch point of $name, [dict values $blocked]"
      move_pin $other $net
    }
    if {$anchor eq ""} {
      error "route: $name has no cell pin near [[$iterm getInst] getName] to branch from"
    }
    lappend branches [list $branch $net $iterm $anchor]
    lappend changed $branch
    puts "route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] branches from\
      [[$anchor getInst] getName]/[[$anchor getMTerm] getName] of $name"
  }
  set changed [lsearch -all -inline -not -exact $changed $net]
}
# Hold every other net, and fix the wires of those around the patch, which
# the router would otherwise move aside to reach the spare pins. Keep the
# changed nets below V4, whose masks and those above it stay as they are.
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set x_min Inf
set y_min Inf
set x_max -Inf
set y_max -Inf
foreach net $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
lassign [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
  x_min y_min x_max y_max
puts [format "route: held wires fixed within (%.2f %.2f) (%.2f %.2f) um" {*}[lmap value \
  [list $x_min $y_min $x_max $y_max] {expr {$value / double([$block getDbUnitsPerMicron])}}]]
set held {}
set fixed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getWireType] eq "ROUTED"} {
    set box [$wire getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      $net setWireType FIXED
      lappend fixed $net
    }
  }
}
puts "route: [llength $held] other nets held, [llength $fixed] of them fixed"
set net_names [lmap net $changed {$net getName}]
set net_layers $patch_layers
source $::env(LHT_NET_LAYERS)

global_route -verbose -allow_congestion
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^\s*violation type} [read [set file [open $report_dir/5_route_drc.rpt]]]]
close $file
puts "route: $violations violations after detailed routing"

# Let the held nets go again
foreach net $fixed {
  $net setWireType ROUTED
}
foreach net $held {
  $net setDoNotTouch 0
}

# Join each branch to its net: the pins, then the branch's wire after the
# net's own
foreach entry $branches {
  lassign $entry branch net iterm anchor
  set paths [concat [wire_edit::paths $net] [wire_edit::paths $branch]]
  foreach pin [list $iterm $anchor] {
    move_pin $pin $net
  }
  odb::dbWire_destroy [$net getWire]
  wire_edit::write $net $paths
  odb::dbNet_destroy $branch
}
write_db $build_dir/5_eco.odb
