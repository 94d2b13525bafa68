# Port buffers

# Put a buffer back on every input port whose net reaches logic, where a
# setup repair that rebuilds logic took the port's own buffer out, and keep
# it through later repairs. A hold delay cell on the port serves as its
# buffer.
proc buffer_bare_inputs {cell skip} {
  set buffered 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $skip} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    set cells [get_cells -quiet -of_objects $net]
    if {[llength $cells] == 0 || ([llength $cells] == 1 && [regexp {^(BUF|HB)} [get_property $cells ref_name]])} {
      continue
    }
    insert_buffer -buffer_cell $cell -net $net -buffer_name port_buffer -net_name port_buffered
    set_dont_touch [get_cells -of_objects [get_nets -of_objects $port]]
    incr buffered
  }
  puts "ports: $buffered input ports buffered again"
}

# Buffer the bare input ports again after a setup repair, where the outline
# asks for it, with neither clock nor scan control among them. The buffer is
# a strong SLVT one, since it stays dont_touch and unsized: a BUFx2 took
# 48 ps on mp_tag[4], whose path into the occupancy count then missed setup.
proc repair_port_buffers {} {
  if {$::port_buffer_repair} {
    buffer_bare_inputs BUFx4_ASAP7_75t_SL {clk hclk scan_en scan_mode}
  }
}
