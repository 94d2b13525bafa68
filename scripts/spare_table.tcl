# Spare cells left for later metal fixes, by group, as an RST table
#
# Reads the layout in LHT_CHECK_DB (by default the metal revision's final
# layout) and writes the table to LHT_SPARE_TABLE (by default stdout). A cell
# is free when every input (D for a flop) is on its group's tie and its
# output is open. A free cell is usable unless the wires that a fix holds
# block one of its pins (flow/lht_shrink_peak_metal/spare_access.tcl, with
# every net but the cell's own held, on the metal revision's layers). The
# tie's top layer says whether taking a cell off the tie changes a mask above
# the metal revision's layers.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lht setup.tcl]
source $flow_root/lht_shrink_peak_metal/patch.tcl
source $flow_root/lht_shrink_peak_metal/spare_access.tcl

set layout [expr {[info exists ::env(LHT_CHECK_DB)] ? $::env(LHT_CHECK_DB) \
  : "$project_root/build/lht_shrink_peak_metal/6_final.odb"}]
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {inv nand2 nor2 aoi21 oai21 aoi22 oai22 ao22 flop}

proc wire_top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -
  }
  set top {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
    if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
      set top $layer
    }
  }
  return [expr {$top eq "" ? "-" : [$top getName]}]
}

# Free cells by group, and each group's extent
set groups [dict create]
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c(\d+)_r(\d+))_([a-z0-9]+)(_\d+)?$} [$inst getName] -> group column row kind]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] free {} used 0]
  }
  lassign [dict get $groups $group box] x0 y0 x1 y1
  dict set groups $group box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  if {$kind eq "tie"} {
    continue
  }
  set tie [$block findNet ${group}_low]
  set is_free 1
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne $tie} {
      set is_free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    lappend free [list $group $kind $inst]
  } else {
    dict set groups $group used [expr {[dict get $groups $group used] + 1}]
  }
}

set blocked [spare_access::blocked_cells $block [lmap entry $free {lindex $entry 2}] $patch_layers {}]

# Rows in column and row order
set rows {}
set totals [dict create]
foreach kind $kinds {
  dict set totals $kind 0
}
set total_blocked {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set counts [dict create]
  foreach kind $kinds {
    dict set counts $kind 0
  }
  set left_out {}
  foreach entry $free {
    lassign $entry entry_group kind inst
    if {$entry_group ne $group} {
      continue
    }
    if {[dict exists $blocked [$inst getName]]} {
      lappend left_out [string range [$inst getName] [string length ${group}_] end]
      lappend total_blocked [$inst getName]
    } else {
      dict incr counts $kind
      dict incr totals $kind
    }
  }
  lassign [dict get $groups $group box] x0 y0 x1 y1
  set location [format "%.2f %.2f" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set row [list $group $location [wire_top_layer [$block findNet ${group}_low]]]
  foreach kind $kinds {
    lappend row [dict get $counts $kind]
  }
  lappend row [expr {[llength $left_out] ? [join [lsort $left_out] ", "] : "-"}]
  lappend rows $row
}
set row [list all "" ""]
foreach kind $kinds {
  lappend row [dict get $totals $kind]
}
lappend row [llength $total_blocked]
lappend rows $row

# The table, with the widths of the longest entries
set header [list Group "Centre (um)" "Tie to" INV NAND2 NOR2 AOI21 OAI21 AOI22 OAI22 AO22 DFF "Left out"]
set widths {}
foreach column [lsearch -all [lrepeat [llength $header] x] x] {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {values widths} {
  set cells {}
  foreach value $values width $widths {
    lappend cells [format "%-*s" $width $value]
  }
  return [string trimright [join $cells " "]]
}
set lines [list $rule [table_line $header $widths] $rule]
foreach row $rows {
  lappend lines [table_line $row $widths]
}
lappend lines $rule
set out [expr {[info exists ::env(LHT_SPARE_TABLE)] ? [open $::env(LHT_SPARE_TABLE) w] : "stdout"}]
puts $out [join $lines "\n"]
if {$out ne "stdout"} {
  close $out
}
puts "spares: $layout, [llength $free] free cells in [dict size $groups] groups, [llength $total_blocked] left out by held wires"
dict for {name reason} $blocked {
  puts "spares: $name left out, $reason"
}
