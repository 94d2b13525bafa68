# laypnr's own commands for the views (scripts/views/), which OpenROAD lacks

# Time the block as the sign-off's timer (OpenSTA in OpenROAD) does. laypnr
# times the inputs of a gate that carry one signal as switching together,
# which adds about 4 ps at SS to the consensus term of the reset bypass
# multiplexer (two inputs of one OA222 on one net), while OpenSTA, in the
# sign-off and in the readers of the views, times each input alone.
proc views_time_as_signoff {} {
  set_joint_inputs 0
}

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
