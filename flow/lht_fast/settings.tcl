# Talakmau-LHT 1 GHz grade settings

# Let setup repair use every move, threshold swaps and rebuilt logic among them
set setup_repair_moves {}

# Build the clock trees of SLVT buffers. With LVT, the two or three levels
# behind each entry's clock gate took about 100 ps, so the gate's clock came
# that much ahead of the mean arrival that the mispredict's input budget
# counts from, and its enable missed setup.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Sign-off read the worst paths of run f08 about 18 ps worse than the flow's
# own extraction, and failed setup by 15.5 ps where the ECO stage had left
# +3.0 ps. The routing and ECO stages therefore aim 20 ps past the clock.
set route_setup_args {-setup_margin 20}
set eco_setup_margin 20.0

# Sign-off found 84 pins of the scan enable's buffer tree over the 320 ps
# slew limit in f08 (327.9 ps at most), which the flow saw no slew on while
# the functional constraints hold scan_en by case analysis. Repair the limits
# with scan_en switching, and keep 8% of each slew limit in hand.
set repair_design_args {-slew_margin 8}
set repair_design_switching_ports {scan_en}
