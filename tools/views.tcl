# laypnr's own commands for the views (scripts/views/), which OpenROAD lacks

# The clock gate instances of the design, by their Liberty cells
proc views_clock_gates {} {
  set gates {}
  foreach master [get_lib_cells */*] {
    if {[get_property $master is_clock_gate]} {
      lappend gates {*}[get_cells -quiet -hierarchical -filter "ref_name == [get_name $master]" *]
    }
  }
  return $gates
}
