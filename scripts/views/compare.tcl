# Timing model against the block
#
# Each row of work/block_<corner>.txt is an arc of the block at one port and
# edge, timed by OpenSTA from the netlist, parasitics and functional
# constraints of the views, with the block's derates, at the closing condition
# (no slew at the clock pins and ports, the closing load on outputs). The model is read
# alone, wrapped in a top with the block's ports, and timed at the same
# condition. The pessimism of an arc is how much more the model asks or
# promises than the block: model - block for setup, recovery, hold, removal,
# the late clock-to-output, the late arc from rst_n and the late clock
# latency, block - model for the early clock-to-output, the early arc from
# rst_n and the early clock latency. An arc passes when its
# pessimism, rounded to 0.01 ps, lies from 0 to the tolerance: the model is
# never optimistic and at most that much pessimistic.

set views_dir $::env(LHT_VIEWS)
set model_corner $::env(LHT_MODEL_CORNER)
set block_corner $::env(LHT_BLOCK_CORNER)
set tolerance $::env(LHT_VIEW_TOLERANCE)
set report $::env(LHT_COMPARE_REPORT)
set top lht
set model_lib [expr {[info exists ::env(LHT_MODEL_LIB)] ? $::env(LHT_MODEL_LIB) : "$views_dir/${top}_$model_corner.lib"}]
set kinds [expr {[info exists ::env(LHT_COMPARE_ARCS)] ? $::env(LHT_COMPARE_ARCS) : "late early"}]

# Arcs of each kind, and the groups of ports that the chip uses
set arcs_of_kind {
  late {setup recovery max_clock_to_output max_reset_to_output max_clock_latency}
  early {hold removal min_clock_to_output min_reset_to_output min_clock_latency}
}
set early_arrivals {min_clock_to_output min_reset_to_output min_clock_latency}
set reset_port rst_n
set port_groups {lk0_ lk1_ up0_ up1_ mp_ rt_ bu_ ahb_ rst_n}

proc port_group {port} {
  if {[regexp {^([a-z]+[0-9]*_)} $port -> group] && $port ne "rst_n"} {
    return $group
  }
  return $port
}

if {[catch {
  set arcs {}
  foreach kind $kinds {
    if {![dict exists $arcs_of_kind $kind]} {
      error "unknown kind of arcs $kind"
    }
    lappend arcs {*}[dict get $arcs_of_kind $kind]
  }
  read_liberty $model_lib
  set cell [get_lib_cells */$top]
  if {[llength $cell] != 1} {
    error "[file tail $model_lib] has no cell $top"
  }
  puts "compare: read [file tail $model_lib], cell $top with [llength [get_lib_pins -of_objects $cell]] pins"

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

  # Read the block's rows of the compared kinds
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
    set periods([lindex $fields 3]) [lindex $fields 4]
    if {[lindex $fields 1] in $arcs} {
      lappend rows $fields
    }
  }
  close $file
  foreach group $port_groups {
    if {![llength [lsearch -all -inline -glob -index 0 $rows ${group}*]]} {
      error "block_$block_corner.txt has no $kinds arcs at $group"
    }
  }

  # Time the arcs of rst_n last, since it also reaches the readies and is
  # given its input delay only for its own arcs
  set reset_rows {}
  set other_rows {}
  foreach row $rows {
    if {[lindex $row 0] eq $reset_port || [string match *reset_to_output [lindex $row 1]]} {
      lappend reset_rows $row
    } else {
      lappend other_rows $row
    }
  }
  set rows [concat $other_rows $reset_rows]

  # Constrain the ports as the block's rows were timed. The clocks are
  # propagated, or OpenSTA leaves out the model's clock tree paths.
  foreach {clock period} [array get periods] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set constrained {}
  foreach row $rows {
    lassign $row port arc edge clock
    if {[dict exists $constrained $port]} {
      continue
    }
    dict set constrained $port 1
    if {$port eq $reset_port} {
      continue
    }
    if {[string match *_to_output $arc]} {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $output_load [get_ports $port]
    } elseif {![string match *clock_latency $arc]} {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }

  # The model's clock latency, from its clock tree arcs, as {clock {delay {edge latency}}}
  set latencies {}
  foreach clock [all_clocks] {
    sta::with_output_to_variable text \
      [list report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 6]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge\\s.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+latency\\s*\\n" $text -> early late]} {
        error "unparsed clock latency of [get_name $clock]: $text"
      }
      dict set latencies [get_name $clock] min $edge $early
      dict set latencies [get_name $clock] max $edge $late
    }
  }

  # Compare
  set lines [list "Model [file tail $model_lib] against block $block_corner, in ps, $kinds arcs" \
    "Pessimism: model - block, or block - model for [join $early_arrivals { and }]; pass from 0 to $tolerance" ""]
  lappend lines [format "%-22s %-20s %-5s %10s %10s %10s" port arc edge model block pessimism]
  set failures {}
  set summary {}
  set index 0
  foreach row $rows {
    lassign $row port arc edge clock period block
    if {$index == [llength $other_rows]} {
      set_input_delay 0 -clock $clock [get_ports $reset_port]
    }
    incr index
    if {[string match *clock_latency $arc]} {
      set path latency
    } elseif {[string match *reset_to_output $arc]} {
      set delay [string range $arc 0 2]
      set path [find_timing_paths -from [get_ports $reset_port] -${edge}_to [get_ports $port] -path_delay $delay]
    } elseif {[string match *clock_to_output $arc]} {
      set delay [string range $arc 0 2]
      set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
    } else {
      # rst_n's recovery and removal end at its own pin, and its arcs to the
      # readies start there too
      set delay [expr {$arc in {setup recovery} ? "max" : "min"}]
      set to [expr {$port eq $reset_port ? [list -to [get_pins model/$port]] : {}}]
      set path [find_timing_paths -${edge}_from [get_ports $port] {*}$to -path_delay $delay]
    }
    set group [port_group $port]
    if {$path eq ""} {
      set mark "  missing"
      set model ""
      set pessimism ""
    } elseif {$path eq "latency"} {
      set model [dict get $latencies $clock [string range $arc 0 2] $edge]
    } else {
      set points [get_property $path points]
      set start [get_property [lindex $points 0] arrival]
      switch $arc {
        setup - recovery {
          set model [expr {$period - $start - [get_property $path slack]}]
        }
        hold - removal {
          set model [expr {$start - [get_property $path slack]}]
        }
        default {
          set model [get_property [lindex $points end] arrival]
        }
      }
    }
    if {$path ne ""} {
      set pessimism [expr {round(100.0 * ($arc in $early_arrivals ? $block - $model : $model - $block)) / 100.0}]
      set mark ""
      if {$pessimism < 0} {
        set mark "  optimistic"
      } elseif {$pessimism > $tolerance} {
        set mark "  over"
      }
      dict lappend summary "$group $arc" $pessimism
      set model [format %.2f $model]
      set pessimism [format %.2f $pessimism]
    }
    set text [format "%-22s %-20s %-5s %10s %10.2f %10s%s" $port $arc $edge $model $block $pessimism $mark]
    lappend lines $text
    if {$mark ne ""} {
      lappend failures [list [expr {$pessimism eq "" ? -1e9 : $pessimism < 0 ? $pessimism : -$pessimism}] $text]
      dict lappend summary "$group $arc" failed
    }
  }

  # Summary by group and arc
  set head [list "" "Group and arc                  arcs  least   most  failed"]
  foreach key [lsort [dict keys $summary]] {
    set values [dict get $summary $key]
    set numbers [lsearch -all -inline -not $values failed]
    set failed [expr {[llength $values] - [llength $numbers]}]
    set least -
    set most -
    if {[llength $numbers]} {
      set least [format %.2f [tcl::mathfunc::min {*}$numbers]]
      set most [format %.2f [tcl::mathfunc::max {*}$numbers]]
    }
    lappend head [format "%-30s %5d %6s %6s %7d" $key [llength $numbers] $least $most $failed]
  }
  set tail [list "" "[llength $failures] of [llength $rows] arcs fail" \
    "The block's side is OpenSTA on the netlist, the parasitics and the functional constraints" \
    "of the views, the session that also times the model's tables." \
    "Not compared: other slews and loads than the closing ones, the minimum period and pulse" \
    "width, pin capacitances, output slews and limits, the shift mode, ports that the" \
    "functional constraints leave without an arc, and the sign-off tool's own timing."]
  set file [open $report w]
  puts $file [join [concat $lines $head $tail] \n]
  close $file
  puts [join [concat [lrange $lines 0 1] $head] \n]
  if {[llength $failures]} {
    set worst [lmap failure [lrange [lsort -real -index 0 $failures] 0 19] {lindex $failure 1}]
    puts [join [concat [list "" "Failing arcs, the 20 farthest off:"] $worst] \n]
  }
  puts [join $tail \n]
  if {[llength $failures]} {
    error "[llength $failures] arcs of the model of $model_corner are off the block at $block_corner"
  }
} message]} {
  puts "compare: FAIL: $message"
  exit 1
}
puts "compare: pass"
