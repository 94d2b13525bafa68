# Timing model of one corner

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lht setup.tcl]
set views_dir $::env(LHT_VIEWS)
set corner $::env(LHT_VIEW_CORNER)

# Read this corner's libraries alone. With several corners in one session the
# fast model takes the slow clock-to-output. The SRAM has one view for all.
foreach liberty $liberty_files {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $liberty]
}
read_db $build_dir/6_final.odb
read_spef $views_dir/${top}_$corner.spef

# Read the functional constraints without set_driving_cell, which would put
# the clock port's driver into every arc
set model_sdc $views_dir/work/func_model.sdc
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# Time the block's own ports for the comparison. The setup uncertainty is set
# to 0, because the model leaves it to the top.
set_clock_uncertainty -setup 0 [all_clocks]
regexp {set_load\s+(\S+)\s+\[all_outputs\]} [read [set file [open $model_sdc]]] -> output_load
close $file
set register_inputs [all_registers -data_pins]
set register_clocks [all_registers -clock_pins]
set interfaces {lk0_* up0_* mp_* rt_* bu_* ahb_*}
set table_rows {}

# Setup of the two worst inputs of each interface
foreach interface $interfaces {
  set rows {}
  foreach port [get_ports -quiet -filter "direction == input" $interface] {
    set path [find_timing_paths -from $port -to $register_inputs -path_delay max]
    if {$path eq ""} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    set period [get_property $clock period]
    set arrival [get_property [lindex [get_property $path points] 0] arrival]
    set setup [expr {$period - $arrival - [get_property $path slack]}]
    lappend rows [list [get_full_name $port] setup [get_name $clock] $period $setup $setup]
  }
  lappend table_rows {*}[lrange [lsort -real -decreasing -index 4 $rows] 0 1]
}

# Clock-to-output of the two worst outputs of each interface. The model's
# output arcs leave out the on-chip variation derate (its setup arcs keep it),
# so these are timed without it, and the derated time is kept beside them.
proc output_arrival {port} {
  set path [find_timing_paths -from $::register_clocks -to $port -path_delay max]
  if {$path eq ""} {
    return {}
  }
  set clock [get_property $path startpoint_clock]
  list [get_name $clock] [get_property $clock period] [get_property [lindex [get_property $path points] end] arrival]
}
set derated {}
foreach interface $interfaces {
  foreach port [get_ports -quiet -filter "direction == output" $interface] {
    set timing [output_arrival $port]
    if {[llength $timing]} {
      dict set derated [get_full_name $port] $timing
    }
  }
}
unset_timing_derate
foreach interface $interfaces {
  set rows {}
  foreach port [get_ports -quiet -filter "direction == output" $interface] {
    set name [get_full_name $port]
    if {![dict exists $derated $name]} {
      continue
    }
    lassign [output_arrival $port] clock period arrival
    lappend rows [list $name clock_to_output $clock $period $arrival [lindex [dict get $derated $name] 2]]
  }
  lappend table_rows {*}[lrange [lsort -real -decreasing -index 4 $rows] 0 1]
}

set table [open $views_dir/work/block_$corner.txt w]
puts $table "# load $output_load"
foreach row $table_rows {
  puts $table [join $row \t]
}
close $table
puts "model: [llength $table_rows] ports timed in the block at $corner"
