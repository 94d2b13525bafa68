# Talakmau-LHT 1 GHz grade, synthesis

source [file join [file dirname [info script]] lht_fast_func.sdc]

# Entries' clock gates
# Synthesis takes the clocks as ideal, but each entry's gate stands two or
# three tree levels above its registers, and after the tree its clock arrives
# 125 to 138 ps ahead of the mean arrival that the port budgets count from.
# The gates are clocked 130 ps early here, so that synthesis builds the
# mispredict decode into their enables for the time that the layout gives it.
# The layout reads lht_fast_func.sdc alone.
set_clock_latency -130 [get_pins u_overlay.g_entry*.u_entry.u_icg.u_cell/CLK]
