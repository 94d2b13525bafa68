# Shrink ECO

source [file join $flow_root lht eco.tcl]
