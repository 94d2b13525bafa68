# Talakmau-LHT 1 GHz grade settings

# Let setup repair use every move, threshold swaps and rebuilt logic among them
set setup_repair_moves {}

# Build the clock trees of SLVT buffers. With LVT, the two or three levels
# behind each entry's clock gate took about 100 ps, so the gate's clock came
# that much ahead of the mean arrival that the mispredict's input budget
# counts from, and its enable missed setup.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
