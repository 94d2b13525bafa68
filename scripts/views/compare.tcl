# Timing model against the block

set views_dir $::env(LHT_VIEWS)
set model_corner $::env(LHT_MODEL_CORNER)
set block_corner $::env(LHT_BLOCK_CORNER)
set tolerance $::env(LHT_VIEW_TOLERANCE)
set report $::env(LHT_COMPARE_REPORT)
set top lht

if {[catch {
  read_liberty $views_dir/${top}_$model_corner.lib
  set cell [get_lib_cells ${top}_$model_corner/$top]
  puts "compare: read ${top}_$model_corner.lib, cell $top with [llength [get_lib_pins -of_objects $cell]] pins"

  # Wrap the model in a top with the block's own ports
  set declarations {}
  set connections {}
  set netlist [open $views_dir/$top.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*(\S+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|[A-Za-z_0-9]+_ASAP7_)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $views_dir/work/model_top_$model_corner.v
  set file [open $wrapper w]
  puts $file "module model_top ([join [lmap connection $connections {regsub {^\.(\S+)\(.*} $connection {\1}}] {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design model_top

  # Read the block's rows and constrain the same ports. The clocks are
  # propagated, or OpenSTA leaves out the model's clock tree paths.
  set rows {}
  set file [open $views_dir/work/block_$block_corner.txt]
  while {[gets $file line] >= 0} {
    if {[regexp {^# load (\S+)} $line -> output_load]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "unparsed line in block_$block_corner.txt: $line"
    }
    lappend rows $fields
    set periods([lindex $fields 2]) [lindex $fields 3]
  }
  close $file
  if {![llength $rows]} {
    error "no ports in block_$block_corner.txt"
  }
  foreach {clock period} [array get periods] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  foreach row $rows {
    lassign $row port arc clock
    if {$arc eq "setup"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $output_load [get_ports $port]
    }
  }

  # Compare
  set lines [list "Model $model_corner against block $block_corner, in ps, tolerance $tolerance" ""]
  lappend lines [format "%-22s %-16s %9s %9s %10s %12s" port arc model block difference "block (OCV)"]
  set failures 0
  foreach row $rows {
    lassign $row port arc clock period block derated
    if {$arc eq "setup"} {
      set path [find_timing_paths -from [get_ports $port] -path_delay max]
    } else {
      set path [find_timing_paths -to [get_ports $port] -path_delay max]
    }
    if {$path eq ""} {
      error "the model has no $arc arc at $port"
    }
    set points [get_property $path points]
    if {$arc eq "setup"} {
      set model [expr {$period - [get_property [lindex $points 0] arrival] - [get_property $path slack]}]
    } else {
      set model [get_property [lindex $points end] arrival]
    }
    set difference [expr {$model - $block}]
    set mark ""
    if {abs($difference) > $tolerance} {
      set mark "  over"
      incr failures
    }
    lappend lines [format "%-22s %-16s %9.1f %9.1f %10.1f %12.1f%s" $port $arc $model $block $difference $derated $mark]
  }
  lappend lines "" "$failures of [llength $rows] ports differ by more than $tolerance ps" \
    "The block's clock-to-output is timed without the on-chip variation derate, which the model's" \
    "output arcs leave out; the last column keeps it. Hold, early clock-to-output, other slews and" \
    "loads, port-to-port arcs, rst_n, scan ports and the shift mode are not compared."
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  if {$failures} {
    error "the model of $model_corner differs from the block at $block_corner"
  }
} message]} {
  puts "compare: FAIL: $message"
  exit 1
}
puts "compare: pass"
