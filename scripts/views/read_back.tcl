# Netlist, parasitics and constraints read back

set views_dir $::env(LHT_VIEWS)
set mode $::env(LHT_VIEW_MODE)
set top lht

if {[catch {
  foreach liberty $::env(LHT_LIBERTY) {
    read_liberty $liberty
  }
  read_verilog $views_dir/$top.v
  link_design $top
  puts "read_back: $top.v has [llength [get_cells *]] instances and [llength [get_ports *]] ports"

  # Every driver with a load must be annotated by each corner's parasitics.
  # A few cell outputs drive nets without loads, which have no wires.
  foreach corner {ss tt ff} {
    read_spef $views_dir/${top}_$corner.spef
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "unparsed annotation report: $text"
    }
    set loaded 0
    foreach name [regexp -all -inline -line {^ \S+$} $text] {
      set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
      }
    }
    puts "read_back: ${top}_$corner.spef leaves $unannotated drivers without loads and $partial in part unannotated"
    if {$loaded || $partial} {
      error "${top}_$corner.spef leaves $loaded loaded drivers unannotated and $partial in part"
    }
  }

  # The constraints must stand alone
  set text [read [set file [open $views_dir/${top}_$mode.sdc]]]
  close $file
  if {[regexp -line {^\s*source\s|at_mean_arrival} $text]} {
    error "${top}_$mode.sdc still sources a file or calls at_mean_arrival"
  }
  read_sdc $views_dir/${top}_$mode.sdc
  puts "read_back: ${top}_$mode.sdc has [llength [all_clocks]] clocks"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} message]} {
  puts "read_back: FAIL: $message"
  exit 1
}
puts "read_back: pass"
