# SLVT share of cells

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lht setup.tcl]

set layout [expr {[info exists ::env(LHT_CHECK_DB)] ? $::env(LHT_CHECK_DB) : "$build_dir/3_place.odb"}]
set limit 0.25
read_db $layout

# Count logic cells by threshold flavor
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total > 0 ? double([dict get $counts SL]) / $total : 0.0}]
puts [format "slvt share: %d of %d cells (%.1f%%), LVT %d, RVT %d, limit %.0f%%" \
  [dict get $counts SL] $total [expr {100 * $share}] [dict get $counts L] [dict get $counts R] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: PASS"
