# Slew and load repair

# Repair slew and load limits with the options of the outline. Sign-off times
# the scan enable's buffer tree as a switching net in every mode, while the
# functional constraints hold scan_en at 0 by case analysis, under which the
# router's timer gives that tree a slew of its own (115 ps at the worst
# buffer input of lht's layout, where 298 ps stand without the case). The
# ports named in repair_design_switching_ports are therefore let switch
# while the limits are repaired, and held again after.
proc repair_limits {} {
  global repair_design_args repair_design_switching_ports
  set held {}
  foreach name $repair_design_switching_ports {
    set port [get_ports $name]
    unset_case_analysis $port
    lappend held $port
  }
  repair_design {*}$repair_design_args
  foreach port $held {
    set_case_analysis 0 $port
  }
}
