# Fan-in of the slave's held fields

set netlist $::env(LHT_CHECK_NETLIST)
foreach library $::env(LHT_LIBERTY) {
  read_liberty $library
}
read_verilog $netlist
link_design lht
puts "held fields: reading $netlist"

# Find the held address, direction and write data registers
set held [get_cells {u_ahb_slave.held_address* u_ahb_slave.held_write* u_ahb_slave.held_wdata*}]
set expected 43
if {[llength $held] != $expected} {
  puts "held fields: FAIL, found [llength $held] registers, expected $expected"
  exit 1
}

# Trace each data input back to ports and register outputs
set failed 0
foreach cell $held {
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $data] != 1} {
    puts "held fields: FAIL, [get_full_name $cell] has no single data pin"
    exit 1
  }
  set sources [get_fanin -to $data -flat -startpoints_only -trace_arcs all]
  if {[llength $sources] == 0} {
    puts "held fields: FAIL, no fan-in found for [get_full_name $data]"
    exit 1
  }
  foreach source $sources {
    if {[get_full_name $source] eq "ahb_hresetn"} {
      puts "held fields: [get_full_name $cell] loads under ahb_hresetn"
      incr failed
    }
  }
}
if {$failed > 0} {
  puts "held fields: FAIL, $failed of $expected registers have a path from ahb_hresetn"
  exit 1
}
puts "held fields: PASS, no path from ahb_hresetn into the $expected held registers"
