# Abstract read back

set views_dir $::env(LHT_VIEWS)
set tech_lef $::env(LHT_TECH_LEF)
set top lht

if {[catch {
  read_lef $tech_lef
  read_lef $views_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$top.lef has no macro $top"
  }

  # Count the pins and the layers of their shapes
  set signals 0
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    } else {
      incr signals
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  puts "abstract: $top [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $signals signal pins"
  puts "abstract: supply pins on $supply_layers, obstructions on $obstruction_layers"
  if {$supply_layers ne {M8 M9}} {
    error "supply pins are on $supply_layers, not on M8 and M9"
  }
  foreach layer $obstruction_layers {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      error "obstruction on $layer"
    }
  }
} message]} {
  puts "abstract: FAIL: $message"
  exit 1
}
puts "abstract: pass"
