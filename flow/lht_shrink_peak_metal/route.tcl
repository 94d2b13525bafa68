# Metal revision: route the changed nets

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl
source $flow_root/lht_shrink_peak_metal/patch.tcl

read_stage_design $build_dir/1_eco.odb -corners both -constraints propagated
set block [ord::get_db_block]

# Nets whose connections the patch made or cut
set changed {}
set cut {}
foreach line [split [read [set file [open $build_dir/eco_patch.tsv]]] "\n"] {
  switch [lindex $line 0] {
    net {
      lappend changed [$block findNet [lindex $line 1]]
    }
    cut {
      lappend cut [lindex $line 3]
    }
  }
}
close $file
puts "route: [llength $changed] changed nets"

# Take the old wires off the nets that lost a pin, since they still reach it.
# The nets that only gained one keep theirs, and get a branch.
foreach name [lsort -unique $cut] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "route: wires of $name taken off"
  }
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
set net_layers $patch_layers
set net_names [lmap net $changed {$net getName}]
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
write_db $build_dir/5_eco.odb
