# Talakmau-LHT 1 GHz grade ECO

source [file join $flow_root lht eco.tcl]
