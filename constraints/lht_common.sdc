# Talakmau-LHT constraints common to both modes

# Clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% either way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Neighbour drive and load on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Crossings between clk and hclk
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]

# The bridge request enters the core through a synchronizer, and its held
# address, data and direction are stable while the core samples them, so these
# paths are bounded by one core period rather than timed to an edge.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency \
    -from $fabric_registers -to $core_registers
# The acknowledgement, its held read data and the core-ready bit reach the
# fabric side the same way and are bounded by one fabric period.
set_max_delay [get_property [get_clocks hclk] period] -ignore_clock_latency \
    -from $core_registers -to $fabric_registers
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from $fabric_registers -to $core_registers
set_false_path -hold -from $core_registers -to $fabric_registers
