# The block's own timing of one mode at one corner, which the read-back of the
# constraint view is compared with: the committed constraints read on the
# routed netlist with its parasitics, one corner a session, in OpenSTA as the
# sign-off does. The router's timer takes no common clock path out of a
# port's budget against its reference register, so it read up to 40 ps less
# slack than OpenSTA on paths to and from ports.

set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join [file dirname [file normalize [info script]]] endpoints.tcl]
source [file join [file dirname [file normalize [info script]]] held_gates.tcl]
set views_dir $::env(LHT_VIEWS)
set mode $::env(LHT_VIEW_MODE)
set corner $::env(LHT_VIEW_CORNER)
set count $::env(LHT_VIEW_ENDPOINTS)
set top lht
# Setup is closed at SS and hold at FF
set min_max [dict get {ss max tt max ff min} $corner]

foreach liberty $::env(LHT_LIBERTY) {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $liberty]
}
read_verilog $views_dir/$top.v
link_design $top
read_spef $views_dir/${top}_$corner.spef

set ::clock_tree_built 1
read_sdc $project_root/[expr {$mode eq "func" ? $::env(LHT_FUNC_SDC) : "constraints/lht_$mode.sdc"}]
set_propagated_clock [all_clocks]

# The register that at_mean_arrival gave each clock's port budgets as the
# constraints were read
set own_sdc $views_dir/work/block_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $own_sdc
set own_text [read [set file [open $own_sdc]]]
close $file

# Let the clock gates that the mode's constants hold open pass the rising
# edge, as the view's constraints do
foreach name [held_gate_pins] {
  set_logic_dc [get_pins $name]
}
report_worst_slack -$min_max -digits 1

# The register that the view refers each clock's port budgets to, and the one
# that at_mean_arrival picks at this corner. Their arrivals here tell how far
# the view's budgets stand from the block's at this corner.
set text [read [set file [open $views_dir/${top}_$mode.sdc]]]
close $file
proc reference_pin {text clock source} {
  set pattern [format {-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  set pins [lsort -unique [lmap {all pin} [regexp -all -inline -- $pattern $text] { set pin }]]
  if {[llength $pins] != 1} {
    error "$source refers $clock to [llength $pins] pins rather than one: $pins"
  }
  lindex $pins 0
}
proc rise_arrival {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
set table [open $views_dir/work/timing_${mode}_$corner.txt w]
puts $table "# The block's own timing, $mode mode at [string toupper $corner], [dict get {max setup min hold} $min_max], $count worst endpoints of each clock"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set own_pin [reference_pin $own_text $name "the committed constraints"]
  set view_pin [reference_pin $text $name ${top}_$mode.sdc]
  lassign [rise_arrival [get_pins $own_pin] $name] own_early own_late
  lassign [rise_arrival [get_pins $view_pin] $name] view_early view_late
  puts $table [join [list ref $name $own_pin $own_early $own_late $view_pin $view_early $view_late] \t]
  puts "block_timing: $name ports refer to $own_pin here, and in the view to $view_pin,\
    which the clock reaches [format %+.2f [expr {$view_early - $own_early}]] ps (early) and\
    [format %+.2f [expr {$view_late - $own_late}]] ps (late) from it"
}

# The worst endpoints of each clock, three times the count compared, so that
# the read-back can show the block's slack at endpoints that rank lower here
# than in the view
dict for {clock rows} [::view_endpoints::worst $min_max [expr {3 * $count}]] {
  set rank 0
  foreach row $rows {
    puts $table [join [list end $clock [incr rank] {*}$row] \t]
  }
  puts "block_timing: worst $min_max slack of $clock [format %.2f [lindex $rows 0 1]] ps at [lindex $rows 0 0]"
}
close $table
