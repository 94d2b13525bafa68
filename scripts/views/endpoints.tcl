# Worst endpoints of each clock, shared by the block's timing (the router) and the
# read-back of the constraint views (OpenSTA)

namespace eval ::view_endpoints {}

proc ::view_endpoints::name {object} {
  if {$object in {"" NULL}} {
    return ""
  }
  return [get_full_name $object]
}

# The paths of a check (max for setup, min for hold), worst first, one to an
# endpoint in each path group ($args narrows them)
proc ::view_endpoints::paths {min_max {per_group 500} args} {
  find_timing_paths -path_delay $min_max -group_path_count $per_group -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack {*}$args
}

# One row of a path: endpoint, slack, startpoint, whether the startpoint is an
# input port, its clock, and whether the endpoint is an output port
proc ::view_endpoints::row {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  list [name $end] [get_property $path slack] [name $start] \
    [expr {[llength [get_ports -quiet [name $start]]] ? 1 : 0}] \
    [name [get_property $path startpoint_clock]] \
    [expr {[llength [get_ports -quiet [name $end]]] ? 1 : 0}]
}

# {clock {row ...}}: the count worst endpoints captured by each clock, each at
# its worst path of any path group. Endpoints without a clock are left out.
proc ::view_endpoints::worst {min_max count} {
  set found {}
  foreach path [paths $min_max] {
    set clock [name [get_property $path endpoint_clock]]
    if {$clock eq ""} {
      continue
    }
    set row [row $path]
    set pin [lindex $row 0]
    if {![dict exists $found $clock $pin] || [lindex $row 1] < [lindex [dict get $found $clock $pin] 1]} {
      dict set found $clock $pin $row
    }
  }
  set worst {}
  dict for {clock rows} $found {
    dict set worst $clock [lrange [lsort -real -index 1 [dict values $rows]] 0 [expr {$count - 1}]]
  }
  return $worst
}

# The row of the worst path to one endpoint that the clock captures, or empty
proc ::view_endpoints::at {pin clock min_max} {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  if {![llength $object]} {
    return {}
  }
  set best {}
  foreach path [paths $min_max 1 -to $object] {
    if {[name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set row [row $path]
    if {![llength $best] || [lindex $row 1] < [lindex $best 1]} {
      set best $row
    }
  }
  return $best
}
