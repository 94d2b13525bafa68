# Clock gate inputs held open

# The inputs of the clock gates (ICG cells) that the mode's constants hold at
# 1, ENA or SE (scan_en in shift). OpenSTA passes no rising edge through such
# a gate: its conditional arc to GCLK, which has only a fall, then has its
# condition at 1, and that turns off the unconditional arc, the only one with
# a rise. A don't-care on these pins keeps both arcs, and the constants still
# reach every other pin.
proc held_gate_pins {} {
  set held {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $pin]
      }
    }
  }
  lsort -dictionary $held
}
