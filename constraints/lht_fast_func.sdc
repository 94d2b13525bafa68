# Talakmau-LHT 1 GHz grade, functional mode

# Core clock at 1,000 ps, with the port budgets of the 900 MHz grade
set clk_period 1000
source [file join [file dirname [info script]] lht_func.sdc]
