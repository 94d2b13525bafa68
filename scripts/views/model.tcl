# Timing model of one corner

set views_dir $::env(LHT_VIEWS)
set corner $::env(LHT_VIEW_CORNER)
set top lht
source [file join [file dirname [file normalize [info script]]] liberty.tcl]
source $::env(LHT_TIMING_MODEL)

# Read the views of this corner alone
# Every arc is timed by OpenSTA from what the chip receives, because the
# router's timer asks up to 31 ps more than OpenSTA at some checks and a
# little less at others. With several corners loaded the fast model takes the
# slow delays. The SRAM has one view for all corners.
foreach liberty $::env(LHT_LIBERTY) {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $liberty]
}
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/${top}_$corner.spef
puts "model: $top.v and ${top}_$corner.spef read, [llength [get_cells *]] instances"

# Read the functional constraints without set_driving_cell
# A driving cell would put the clock port's driver into every arc. The
# constraints are read as before the clock tree, so that at_mean_arrival
# gives the port budgets no reference pin: OpenSTA cannot remove a port delay
# that has one, and every port delay is replaced below.
set model_sdc $views_dir/work/func_model.sdc
set text [read [set file [open $model_sdc]]]
close $file
if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]\s*$} $text -> output_load]} {
  error "model: [file tail $model_sdc] sets no load on all outputs"
}

# Leave the load on all outputs to the tables
# OpenSTA takes set_load on several ports as a wire load, which a later
# set_load on one port neither replaces nor lowers, so each table point would
# see 5 fF more. The closing load is set port by port below.
set session_sdc $views_dir/work/func_model_$corner.sdc
set file [open $session_sdc w]
puts $file [regsub -all -line {^set_load\s+\S+\s+\[all_outputs\]\s*$} $text {}]
close $file
set ::clock_tree_built 0
read_sdc $session_sdc
set_propagated_clock [all_clocks]

# Take the router's model as the template
# Its cell, pins, capacitances, limits, output slews, minimum periods and
# pulse widths are kept. Its port and clock tree arcs are replaced below,
# since its clock-to-output and clock tree arcs also leave out the derates.
set router_lib $views_dir/work/${top}_${corner}_router.lib
lassign [liberty::read_file $router_lib] lines groups
if {[llength [liberty::children $groups cell]] != 1} {
  error "model: expected one cell in $router_lib"
}
set cell_group [lindex [liberty::children $groups cell] 0]
set model_pins {}
foreach parent [list $cell_group {*}[liberty::children $groups bus $cell_group]] {
  if {$parent ne $cell_group && [llength [liberty::children $groups timing $parent]]} {
    error "model: bus [dict get [lindex $groups $parent] name] has arcs of its own"
  }
  foreach id [liberty::children $groups pin $parent] {
    dict set model_pins [dict get [lindex $groups $id] name] $id
  }
}

# Clock of each clock port
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set clock_ports [dict keys $clock_of_port]
proc clock_port {clock} {
  lindex [dict keys [dict filter $::clock_of_port value $clock]] 0
}

# Ports with arcs in the router's model, each with its one clock, and the
# outputs with arcs from rst_n
set reset_port rst_n
set inputs {}
set outputs {}
set reset_timings {}
dict for {name id} $model_pins {
  if {$name in $clock_ports || $name eq $reset_port} {
    continue
  }
  set related {}
  foreach timing [liberty::children $groups timing $id] {
    set pin [liberty::attribute $groups $timing related_pin]
    if {$pin eq $reset_port} {
      dict lappend reset_timings $name $timing
    } else {
      lappend related $pin
    }
  }
  set related [lsort -unique $related]
  if {![llength $related]} {
    continue
  }
  if {[llength $related] != 1 || ![dict exists $clock_of_port $related]} {
    error "model: $name has arcs to [join $related {, }], not to one clock"
  }
  dict set [expr {[liberty::attribute $groups $id direction] eq "output" ? "outputs" : "inputs"}] \
    $name [dict get $clock_of_port $related]
}
if {![dict exists $model_pins $reset_port]} {
  error "model: the router's model has no $reset_port"
}
dict for {name timings} $reset_timings {
  if {![dict exists $outputs $name]} {
    error "model: $name has arcs from $reset_port but no clock-to-output arc"
  }
  foreach timing $timings {
    if {[liberty::attribute $groups $timing timing_type] ne "combinational"} {
      error "model: the arc from $reset_port to $name is not combinational"
    }
  }
}

# Time the ports as the model is used: each port's delay is 0 against its
# clock at the clock pin, with no reference pin, and with no clock
# uncertainty, which the model leaves to the top
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock [all_clocks] {
  set clock_inputs [dict keys [dict filter $inputs value [get_name $clock]]]
  set clock_outputs [dict keys [dict filter $outputs value [get_name $clock]]]
  if {[llength $clock_inputs]} {
    unset_input_delay -clock $clock [get_ports $clock_inputs]
    set_input_delay 0 -clock $clock [get_ports $clock_inputs]
  }
  if {[llength $clock_outputs]} {
    unset_output_delay -clock $clock [get_ports $clock_outputs]
    set_output_delay 0 -clock $clock [get_ports $clock_outputs]
  }
}

# Latest (max) or earliest (min) arrival of a rise or fall at each output,
# after the clock edge at the clock pin, as {port {clock arrival}}
proc output_arrivals {ports delay edge} {
  set found {}
  foreach path [find_timing_paths -${edge}_to [get_ports $ports] -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] \
      [list [get_name [get_property $path startpoint_clock]] [get_property [lindex [get_property $path points] end] arrival]]
  }
  return $found
}

# Check of a rise or fall at an input against its clock, from the worst late
# (setup, recovery) or early (hold, removal) path: the time before (late) or
# after (early) the clock edge at the clock pin within which the input must
# be stable. Empty where the edge has no such path.
proc input_check {port clock delay edge {to {}}} {
  set path [find_timing_paths -${edge}_from [get_ports $port] {*}[expr {[llength $to] ? [list -to $to] : {}}] \
              -path_delay $delay]
  if {$path eq ""} {
    return {}
  }
  if {[get_name [get_property $path endpoint_clock]] ne $clock} {
    error "model: the $delay path from $port ends at [get_full_name [get_property $path endpoint]],\
      not at a register of $clock"
  }
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set slack [get_property $path slack]
  if {$delay eq "max"} {
    return [expr {[get_property [get_clocks $clock] period] - $start - $slack}]
  }
  return [expr {$start - $slack}]
}

# The same checks of every input at once, from the worst slack at its pin, as
# {port {arc {edge value}}}. OpenSTA takes about 0.2 s to search from one port
# for its worst path, over three hours for the grid of one corner, so the grid
# is timed from the slacks at the pins, and the worst paths are searched at
# the closing point alone, where the two must agree.
proc pin_checks {ports} {
  set found {}
  dict for {name clock} $ports {
    set pin [sta::get_port_pin [get_ports $name]]
    set period [get_property [get_clocks $clock] period]
    foreach {delay arc} {max setup min hold} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${delay}_$edge]
        set start [get_property $pin arrival_${delay}_$edge]
        if {![string is double -strict $slack] || abs($slack) >= 1e29 || ![string is double -strict $start]} {
          continue
        }
        dict set found $name $arc $edge [expr {$delay eq "max" ? $period - $start - $slack : $start - $slack}]
      }
    }
  }
  return $found
}

# Edit that replaces one of the router's tables with the same group over new
# indices and values, at the table's own indent
proc replace_table {table index_1 index_2 rows} {
  global groups lines edits
  set group [lindex $groups $table]
  regexp {^(\s*)} [lindex $lines [dict get $group start]] -> indent
  lappend edits [list [dict get $group start] [dict get $group end] [join [liberty::table_lines \
    [dict get $group type] [dict get $group name] $index_1 $index_2 $rows $indent] \n]]
}

# Values at 0.001 ps, rounded to the pessimistic side: up for late arrivals
# and every check, down for early arrivals
proc rounded {value side} {
  expr {$side eq "up" ? ceil($value * 1000.0) / 1000.0 : floor($value * 1000.0) / 1000.0}
}

# The index of every table: the router's clock slews for the clock pins, and
# the same for the inputs' own slews
set clock_slews {}
dict for {name clock} $outputs {
  foreach timing [liberty::children $groups timing [dict get $model_pins $name]] {
    if {[liberty::attribute $groups $timing related_pin] eq $reset_port} {
      continue
    }
    foreach table [liberty::children $groups cell_rise $timing] {
      set slews [liberty::table_index $groups $table 1]
      if {![llength $clock_slews] || [lindex $slews end] > [lindex $clock_slews end]} {
        set clock_slews $slews
      }
    }
  }
}
if {[lindex $clock_slews 0] != 0} {
  error "model: the clock slews of the router's tables do not start at 0"
}
set slew_count [llength $clock_slews]
set edits {}
set table_rows {}

# Clock-to-output arcs and the arcs from rst_n, in place of the router's
# tables. A load is the output net's whole capacitance, of which the model's
# pin capacitance lies in the block, and the closing load is added to each
# index.
set output_tables {}
set reset_tables {}
dict for {name clock} $outputs {
  set id [dict get $model_pins $name]
  set pin_load [liberty::attribute $groups $id capacitance 0]
  set loads [list [expr {$output_load + $pin_load}]]
  foreach timing [liberty::children $groups timing $id] {
    set type [liberty::attribute $groups $timing timing_type]
    set reset [expr {[liberty::attribute $groups $timing related_pin] eq $reset_port}]
    if {$type ne "rising_edge" && !$reset} {
      error "model: $name has a $type arc, which this script does not make"
    }
    set delay [router_model_group_delay [dict get [lindex $groups $timing] attributes]]
    foreach edge {rise fall} {
      foreach table [liberty::children $groups cell_$edge $timing] {
        lappend loads {*}[liberty::table_index $groups $table 2]
        lappend [expr {$reset ? "reset_tables" : "output_tables"}] [list $name $clock $delay $edge $table]
      }
    }
  }
  dict set output_loads $name [list $pin_load [lsort -real -unique $loads]]
}
set load_count [tcl::mathfunc::max {*}[lmap {name entry} $output_loads {llength [lindex $entry 1]}]]
set output_names [dict keys $outputs]

# rst_n clears the two flops of the synchronizer at once and is released
# through them, so its arcs are the recovery and removal of their reset pins
# to the clock. The functional constraints bound its paths by one period,
# drop their hold and take the paths behind the synchronizer as false; here
# those exceptions give way to the two checks alone.
set reset_pins [get_pins -quiet {u_reset_sync.*/RESETN}]
if {[llength $reset_pins] != 2} {
  error "model: expected two synchronizer reset pins, found [llength $reset_pins]"
}
set reset_clock ""
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    if {[string match u_reset_sync.* [get_full_name $register]]} {
      set reset_clock [get_name $clock]
    }
  }
}
# rst_n also reaches the readies, which the synchronizer's output gates, so
# it is given its input delay only while its own arcs are timed, and never
# starts a clock-to-output path
unset_path_exceptions -from [get_ports $reset_port]
set check_ports [concat [dict keys $inputs] $reset_port]

# Clock tree arcs, in place of the router's: the earliest early and the
# latest late arrival of each clock at the clock pins of its registers and
# banks, after its edge at the clock pin (the fall edge at half the period)
proc clock_latencies {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set half [expr {[get_property $clock period] / 2.0}]
  set found {}
  foreach {delay edge offset} [list min rise 0 max rise 0 min fall $half max fall $half] {
    set values [lmap pin $pins {get_property $pin arrival_${delay}_$edge}]
    set values [lsearch -all -inline -regexp $values {^-?[0-9.]+([eE][-+]?[0-9]+)?$}]
    if {![llength $values]} {
      error "model: no $edge arrival of [get_name $clock] at its registers"
    }
    dict set found $delay $edge [expr {[tcl::mathfunc::$delay {*}$values] - $offset}]
  }
  return $found
}

# Time every point of the tables, one clock slew at a time
# A new clock slew retimes the whole block, so every table is measured at it
# before the next. The block's rows are taken at the closing point: no slew,
# the closing load on outputs.
set measured {}
set latencies {}
set checks {}
set closing {}
for {set slew 0} {$slew < $slew_count} {incr slew} {
  puts "model: clock slew [lindex $clock_slews $slew] ps, [clock format [clock seconds] -format %T]"
  set_input_transition [lindex $clock_slews $slew] [get_ports $clock_ports]
  foreach port $clock_ports {
    dict set latencies $port $slew [clock_latencies [get_clocks [dict get $clock_of_port $port]]]
  }

  # Clock-to-output at each load
  for {set load 0} {$load < $load_count} {incr load} {
    dict for {name entry} $output_loads {
      lassign $entry pin_load loads
      set_load [expr {max(0.0, [lindex $loads [expr {min($load, [llength $loads] - 1)}]] - $pin_load)}] \
        [get_ports $name]
    }
    foreach delay {max min} {
      foreach edge {rise fall} {
        dict for {name timing} [output_arrivals $output_names $delay $edge] {
          dict set measured $name $delay $edge $slew,$load $timing
        }
      }
    }
  }
  foreach name $output_names {
    set_load $output_load [get_ports $name]
  }
  if {$slew == 0} {
    foreach delay {max min} {
      foreach edge {rise fall} {
        dict for {name timing} [output_arrivals $output_names $delay $edge] {
          lassign $timing clock arrival
          lappend table_rows [list $name ${delay}_clock_to_output $edge $clock \
            [get_property [get_clocks $clock] period] $arrival]
        }
      }
    }
  }

  # Checks at each input slew
  set_input_delay 0 -clock $reset_clock [get_ports $reset_port]
  for {set input_slew 0} {$input_slew < $slew_count} {incr input_slew} {
    set_input_transition [lindex $clock_slews $input_slew] [get_ports $check_ports]
    dict for {name arcs} [pin_checks $inputs] {
      dict for {arc edges} $arcs {
        dict for {edge value} $edges {
          dict set checks $name $arc $edge $slew $input_slew $value
        }
      }
    }
    foreach {delay arc} {max recovery min removal} {
      foreach edge {rise fall} {
        set value [input_check $reset_port $reset_clock $delay $edge $reset_pins]
        if {$value ne ""} {
          dict set checks $reset_port $arc $edge $slew $input_slew $value
          if {$slew == 0 && $input_slew == 0} {
            dict set closing $reset_port $arc $edge $value
          }
        }
      }
    }

    # Find the worst path of each input at the closing point, which the
    # pins' slacks must match
    if {$slew == 0 && $input_slew == 0} {
      puts "model: worst paths of [dict size $inputs] inputs at the closing point"
      set largest 0.0
      dict for {name clock} $inputs {
        foreach {delay arc} {max setup min hold} {
          foreach edge {rise fall} {
            set value [input_check $name $clock $delay $edge]
            set exists [dict exists $checks $name $arc $edge 0 0]
            if {$value eq "" && !$exists} {
              continue
            }
            if {$value eq "" || !$exists} {
              error "model: the $arc of $edge at $name is found [expr {$exists ? "at the pin alone" : "on a path alone"}]"
            }
            set difference [expr {abs([dict get $checks $name $arc $edge 0 0] - $value)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > 0.01} {
              error "model: the $arc of $edge at $name is [dict get $checks $name $arc $edge 0 0] ps at the pin\
                and $value ps on its worst path"
            }
            dict set closing $name $arc $edge $value
            dict set checks $name $arc $edge 0 0 [expr {max($value, [dict get $checks $name $arc $edge 0 0])}]
          }
        }
      }
      puts "model: the pins' checks are within [format %.4f $largest] ps of the worst paths"
    }
  }
  set_input_transition 0 [get_ports $check_ports]
  unset_input_delay -clock $reset_clock [get_ports $reset_port]
}
set_input_transition 0 [get_ports $clock_ports]

# Arcs from rst_n to the readies at each input slew and load, the block's rows
# at no slew and the closing load
set reset_names [dict keys $reset_timings]
set reset_measured {}
if {[llength $reset_names]} {
  puts "model: arcs from $reset_port to [llength $reset_names] outputs, [clock format [clock seconds] -format %T]"
  set_input_delay 0 -clock $reset_clock [get_ports $reset_port]
  for {set input_slew 0} {$input_slew < $slew_count} {incr input_slew} {
    set_input_transition [lindex $clock_slews $input_slew] [get_ports $reset_port]
    set last [expr {$input_slew == 0 ? $load_count : $load_count - 1}]
    for {set load 0} {$load <= $last} {incr load} {
      foreach name $reset_names {
        lassign [dict get $output_loads $name] pin_load loads
        set value [expr {$load == $load_count ? $output_load
          : max(0.0, [lindex $loads [expr {min($load, [llength $loads] - 1)}]] - $pin_load)}]
        set_load $value [get_ports $name]
      }
      foreach delay {max min} {
        foreach edge {rise fall} {
          foreach path [find_timing_paths -from [get_ports $reset_port] -${edge}_to [get_ports $reset_names] \
                          -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            if {$load < $load_count} {
              dict set reset_measured $name $delay $edge $input_slew,$load $arrival
            } else {
              lappend table_rows [list $name ${delay}_reset_to_output $edge $reset_clock \
                [get_property [get_clocks $reset_clock] period] $arrival]
            }
          }
        }
      }
    }
  }
  foreach name $reset_names {
    set_load $output_load [get_ports $name]
  }
  set_input_transition 0 [get_ports $reset_port]
  unset_input_delay -clock $reset_clock [get_ports $reset_port]
}

# Clock-to-output tables, in place of the router's
foreach entry $output_tables {
  lassign $entry name clock delay edge table
  set loads [lindex [dict get $output_loads $name] 1]
  set rows {}
  for {set slew 0} {$slew < $slew_count} {incr slew} {
    set row {}
    for {set load 0} {$load < [llength $loads]} {incr load} {
      if {![dict exists $measured $name $delay $edge $slew,$load]} {
        error "model: the block has no $delay $edge path to $name"
      }
      lassign [dict get $measured $name $delay $edge $slew,$load] start_clock arrival
      if {$start_clock ne $clock} {
        error "model: the $delay $edge path to $name starts at $start_clock, the router's arc at $clock"
      }
      lappend row [rounded $arrival [expr {$delay eq "max" ? "up" : "down"}]]
    }
    lappend rows $row
  }
  replace_table $table $clock_slews $loads $rows
}

# Tables of the arcs from rst_n, in place of the router's, over its input
# slews and the output's loads
foreach entry $reset_tables {
  lassign $entry name clock delay edge table
  set loads [lindex [dict get $output_loads $name] 1]
  set rows {}
  for {set input_slew 0} {$input_slew < $slew_count} {incr input_slew} {
    set row {}
    for {set load 0} {$load < [llength $loads]} {incr load} {
      if {![dict exists $reset_measured $name $delay $edge $input_slew,$load]} {
        error "model: the block has no $delay $edge path from $reset_port to $name"
      }
      lappend row [rounded [dict get $reset_measured $name $delay $edge $input_slew,$load] \
        [expr {$delay eq "max" ? "up" : "down"}]]
    }
    lappend rows $row
  }
  replace_table $table $clock_slews $loads $rows
}

# Clock tree tables, in place of the router's
foreach port $clock_ports {
  set clock [dict get $clock_of_port $port]
  set found {}
  foreach timing [liberty::children $groups timing [dict get $model_pins $port]] {
    set type [liberty::attribute $groups $timing timing_type]
    if {![regexp {^(min|max)_clock_tree_path$} $type -> delay]} {
      continue
    }
    foreach edge {rise fall} {
      foreach table [liberty::children $groups cell_$edge $timing] {
        set row [lmap slew [lsort -integer [dict keys [dict get $latencies $port]]] {
          rounded [dict get $latencies $port $slew $delay $edge] [expr {$delay eq "max" ? "up" : "down"}]}]
        replace_table $table $clock_slews {} [list $row]
        lappend table_rows [list $port ${delay}_clock_latency $edge $clock [get_property [get_clocks $clock] period] \
          [dict get $latencies $port 0 $delay $edge]]
        lappend found $delay$edge
      }
    }
  }
  if {[llength [lsort -unique $found]] != 4} {
    error "model: the router's model lacks clock tree arcs at $port"
  }
}

# Timing groups of an input's checks, in place of the router's, and the
# block's rows of the closing condition from the worst paths
set template lht_check
proc replace_checks {name clock checks closing types} {
  global groups model_pins edits table_rows clock_slews slew_count template
  set pin [dict get $model_pins $name]
  foreach timing [liberty::children $groups timing $pin] {
    lappend edits [list [dict get [lindex $groups $timing] start] [dict get [lindex $groups $timing] end] {}]
  }
  set period [get_property [get_clocks $clock] period]
  set text {}
  foreach {arc type} $types {
    if {![dict exists $checks $name $arc]} {
      continue
    }
    lappend text "      timing() \{" "        related_pin : \"[clock_port $clock]\";" "        timing_type : $type;"
    foreach edge {rise fall} {
      if {![dict exists $checks $name $arc $edge]} {
        continue
      }
      set rows {}
      for {set slew 0} {$slew < $slew_count} {incr slew} {
        set row {}
        for {set input_slew 0} {$input_slew < $slew_count} {incr input_slew} {
          if {![dict exists $checks $name $arc $edge $slew $input_slew]} {
            error "model: the block's $arc of $edge at $name is missing at some slews"
          }
          lappend row [rounded [dict get $checks $name $arc $edge $slew $input_slew] up]
        }
        lappend rows $row
      }
      lappend text {*}[liberty::table_lines ${edge}_constraint $template $clock_slews $clock_slews $rows "        "]
      lappend table_rows [list $name $arc $edge $clock $period [dict get $closing $name $arc $edge]]
    }
    lappend text "      \}"
  }
  set end [dict get [lindex $groups $pin] end]
  lappend edits [list $end [expr {$end - 1}] [join $text \n]]
}

dict for {name clock} $inputs {
  replace_checks $name $clock $checks $closing {setup setup_rising hold hold_rising}
}
if {![dict exists $checks $reset_port recovery rise] || ![dict exists $checks $reset_port removal rise]} {
  error "model: no recovery or removal check from a rise of $reset_port at the synchronizer"
}
replace_checks $reset_port $reset_clock $checks $closing {recovery recovery_rising removal removal_rising}

# The checks' template, and a note of what was remade
set text [list "  lu_table_template($template) \{" "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1(\"[join $clock_slews ,]\");" "    index_2(\"[join $clock_slews ,]\");" "  \}"]
set cell_start [dict get [lindex $groups $cell_group] start]
lappend edits [list $cell_start [expr {$cell_start - 1}] [join $text \n]]
set library_start [dict get [lindex $groups [lindex [liberty::children $groups library] 0]] start]
lappend edits [list [expr {$library_start + 1}] $library_start [join [list \
  "  /* Made by scripts/views/model.tcl from the router's model: the arcs of the ports and" \
  "     the clock tree arcs are timed by OpenSTA from $top.v, ${top}_$corner.spef and the" \
  "     functional constraints, with the block's derates, and rst_n has the recovery and" \
  "     removal of the reset synchronizer and its combinational arcs to the readies. */"] \n]]
liberty::write_file $views_dir/${top}_$corner.lib $lines $edits

set table [open $views_dir/work/block_$corner.txt w]
puts $table "# load $output_load"
foreach row $table_rows {
  puts $table [join $row \t]
}
close $table
puts "model: [llength $output_tables] clock-to-output tables, [llength $reset_tables] tables from $reset_port\
  and the checks of [dict size $inputs] inputs and $reset_port made, [llength $table_rows] arcs timed by OpenSTA\
  at $corner"
