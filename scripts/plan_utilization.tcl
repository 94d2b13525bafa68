# Utilization by the plan's definition

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lht setup.tcl]
source $flow_root/lib/read_design.tcl
source $flow_root/lib/scan_swap.tcl

# Cell area of the netlist, every flop counted as a scan flop but those kept plain
read_stage_design $::env(LHT_UTIL_NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_cell]
set area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $master_area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[scan_is_flop $master] && ![scan_matches [$inst getName] $scan_keep_plain]} {
    set master $scan_master
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}

# Core outside the macros, the die of the outline's DEF being its core
set file [open $::env(LHT_UTIL_DEF)]
while {[gets $file line] >= 0 && ![regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {}
close $file
if {![info exists x1]} {
  error "utilization: no DIEAREA in $::env(LHT_UTIL_DEF)"
}
set die_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
set core_area [expr {$die_area - $macro_area}]
puts [format "utilization: %d cells, %.1f um2 over %.1f um2 of core outside the macros, %.1f%%" \
  $cells $area $core_area [expr {100.0 * $area / $core_area}]]
