# Damaged timing model

source [file join [file dirname [file normalize [info script]]] liberty.tcl]
set model_lib $::env(LHT_MODEL_LIB)
set damaged_lib $::env(LHT_DAMAGED_LIB)

if {[catch {
  lassign [liberty::read_file $model_lib] lines groups

  # Pick the first single pin with setup and hold arcs
  set target ""
  foreach pin [liberty::children $groups pin] {
    if {[dict get [lindex $groups [dict get [lindex $groups $pin] parent]] type] ne "cell"} {
      continue
    }
    set timings {}
    foreach timing [liberty::children $groups timing $pin] {
      dict set timings [liberty::attribute $groups $timing timing_type] $timing
    }
    if {[dict exists $timings setup_rising] && [dict exists $timings hold_rising]} {
      set target $pin
      break
    }
  }
  if {$target eq ""} {
    error "no single pin of [file tail $model_lib] has setup and hold arcs"
  }
  set name [dict get [lindex $groups $target] name]

  # Lower the hold of a rise by 0.5 ps at every point
  set table [lindex [liberty::children $groups rise_constraint [dict get $timings hold_rising]] 0]
  if {$table eq ""} {
    error "$name has no hold table for a rise"
  }
  set group [lindex $groups $table]
  set rows [lmap row [liberty::attribute $groups $table values] {lmap value $row {expr {$value - 0.5}}}]
  regexp {^(\s*)} [lindex $lines [dict get $group start]] -> indent
  set edits [list [list [dict get $group start] [dict get $group end] [join [liberty::table_lines \
    [dict get $group type] [dict get $group name] [liberty::table_index $groups $table 1] \
    [liberty::table_index $groups $table 2] $rows $indent] \n]]]

  # Remove the setup of a fall
  set table [lindex [liberty::children $groups fall_constraint [dict get $timings setup_rising]] 0]
  if {$table eq ""} {
    error "$name has no setup table for a fall"
  }
  lappend edits [list [dict get [lindex $groups $table] start] [dict get [lindex $groups $table] end] {}]
  liberty::write_file $damaged_lib $lines $edits
} message]} {
  puts "damage_model: FAIL: $message"
  exit 1
}
puts "damage_model: pin $name"
puts "damage_model: [file tail $damaged_lib] has the hold of a rise at $name 0.5 ps lower and no setup of a fall there"
