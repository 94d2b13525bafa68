# Damaged start: held wires over the first spare inverter of every group.
# A wire of a new net runs on each M2 track over the input pin A of each
# cell named spare_*_inv_1, so that the spare query must leave every one of
# them out and the patch must take other inverters.

set m2 [[ord::get_db_tech] findLayer M2]
set tracks [[$block findTrackGrid $m2] getGridY]
foreach inst [$block getInsts] {
  if {![string match spare_*_inv_1 [$inst getName]]} {
    continue
  }
  set box [[$inst findITerm A] getBBox]
  set wire [odb::dbWire_create [odb::dbNet_create $block held_over_[$inst getName]]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach y $tracks {
    if {$y >= [$box yMin] && $y <= [$box yMax]} {
      $encoder newPath $m2 ROUTED
      $encoder addPoint [expr {[$box xMin] - 100}] $y
      $encoder addPoint [expr {[$box xMax] + 100}] $y
    }
  }
  $encoder end
}
