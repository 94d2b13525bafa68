# Shrink clock trees

source [file join $flow_root lht clock.tcl]
