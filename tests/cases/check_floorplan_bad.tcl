# Floorplan faults the check must catch

set block [ord::get_db_block]

# Move a west pin down into the macro row
place_pin -pin_name ahb_hwrite -layer M4 -location {0 30}

# Turn the second bank so that its pins face away from the channel
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $banks] 1]]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setPlacementStatus FIRM

# Cut a chain at one scan input, on an ECO layout whose start cells are held too
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    puts "check case: cutting the chain at [$inst getName]"
    $inst setDoNotTouch 0
    [$scan_input getNet] setDoNotTouch 0
    $scan_input disconnect
    break
  }
}

# Raise the seventh bank by one database unit, off the M4 tracks
set inst [$block findInst [lindex [lsort $banks] 6]]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 1}]
$inst setPlacementStatus FIRM
