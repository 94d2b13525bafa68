# Damaged start: every spare group's tie cell drives high

set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match spare_*_tie [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm L] getNet]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $inst
  set high [odb::dbInst_create $block $tie_high $name]
  [$high findITerm H] connect $net
  $high setLocation $x $y
  $high setPlacementStatus PLACED
}
