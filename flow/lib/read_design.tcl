# Stage design reading

# Read the libraries and a stage's design, a netlist (.v) or a database, then
# the constraints, wire parasitics, cells kept out and routing layers that the
# stage asks for
proc read_stage_design {design args} {
  global tech_lef cell_lefs macro_lefs liberty_files top sdc_file platform_dir signal_layers clock_layers
  set options [dict create -corners slow -constraints none -dont_use {} -routing_layers 0]
  foreach {option value} $args {
    if {![dict exists $options $option]} {
      error "read_stage_design: unknown option $option"
    }
    dict set options $option $value
  }
  set netlist [expr {[file extension $design] eq ".v"}]

  # Read the libraries
  if {$netlist} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  switch [dict get $options -corners] {
    slow {
      foreach liberty $liberty_files {
        read_liberty $liberty
      }
    }
    both {
      read_corner_libraries $liberty_files
    }
    default {
      error "read_stage_design: -corners is slow or both"
    }
  }

  # Read the netlist or the database
  if {$netlist} {
    read_verilog $design
    link_design $top
  } else {
    read_db $design
  }

  # Read the constraints, and propagate the clocks once the tree is built
  switch [dict get $options -constraints] {
    none {}
    ideal {
      read_sdc $sdc_file
    }
    propagated {
      set ::clock_tree_built 1
      read_sdc $sdc_file
      set_propagated_clock [all_clocks]
    }
    default {
      error "read_stage_design: -constraints is none, ideal or propagated"
    }
  }

  # Set the wire parasitics, the cells kept out and the layers
  source $platform_dir/setRC.tcl
  if {[llength [dict get $options -dont_use]] > 0} {
    set_dont_use [dict get $options -dont_use]
  }
  if {[dict get $options -routing_layers]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}
