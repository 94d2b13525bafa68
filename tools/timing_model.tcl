# Timing model writer of laypnr
#
# laypnr's write_timing_model writes the block as one Liberty cell. It puts
# the early and the late times of an output in two timing groups, and marks
# the early one with an sdf_cond. Its clock-to-output and clock tree arcs are
# the block's timing without derates: at the points of their tables they are,
# within 0.1 ps, the block's times after unset_timing_derate, whatever the
# derates name (clock or data paths, cell or net delays, cell checks, the
# design, instances or library cells), whether the clocks are propagated or
# ideal, whatever the analysis type, and with -scene or set_signoff_aim. Its
# setup and minimum period checks take the derates, but at some inputs its
# hold falls short of the block's (10.4 ps at SS in release 1.0). No setting
# of the writer carries the derates into those arcs. laypnr's timer also
# differs from OpenSTA on the handed-off netlist and SPEF: with the derates,
# it asks up to 31 ps more at some setup and hold arcs, and gives early
# clock-to-output arcs up to 2.9 ps late. So scripts/views/model.tcl keeps
# the rest of the router's model as a template and times every arc of the
# ports, and the clock tree arcs, in OpenSTA from the views. It sources this
# file there for the writer's mark of early arcs.

# Write the router's model of the loaded block
proc write_router_model {library cell file} {
  write_timing_model -library_name $library -cell_name $cell $file
}

# Whether a timing group of the router's model holds early (min) or late (max) times
proc router_model_group_delay {attributes} {
  expr {[dict exists $attributes sdf_cond] ? "min" : "max"}
}
