# The block's own timing of one mode at one corner, which the read-back of the
# constraint view is compared with: the committed constraints read on the
# routed layout with its parasitics, one corner a session, as the sign-off does

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow lht setup.tcl]
source [file join [file dirname [file normalize [info script]]] endpoints.tcl]
set views_dir $::env(LHT_VIEWS)
set mode $::env(LHT_VIEW_MODE)
set corner $::env(LHT_VIEW_CORNER)
set count $::env(LHT_VIEW_ENDPOINTS)
# Setup is closed at SS and hold at FF
set min_max [dict get {ss max tt max ff min} $corner]

foreach liberty $liberty_files {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $liberty]
}
read_db $build_dir/6_final.odb
read_spef $views_dir/${top}_$corner.spef

# Leave out what the router's timer has and the sign-off's lacks
source $::env(LHT_PNR_VIEWS)
views_time_as_signoff

set ::clock_tree_built 1
read_sdc $project_root/[expr {$mode eq "func" ? $::env(LHT_FUNC_SDC) : "constraints/lht_$mode.sdc"}]
set_propagated_clock [all_clocks]
report_worst_slack -$min_max -digits 1

# The register that the view refers each clock's port budgets to, and the one
# that at_mean_arrival picks at this corner. Their arrivals here tell how far
# the view's budgets stand from the block's at this corner.
set text [read [set file [open $views_dir/${top}_$mode.sdc]]]
close $file
proc rise_arrival {pin clock} {
  sta::with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}
set table [open $views_dir/work/timing_${mode}_$corner.txt w]
puts $table "# The block's own timing, $mode mode at [string toupper $corner], [dict get {max setup min hold} $min_max], $count worst endpoints of each clock"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "at_mean_arrival gives no reference pin for $name"
  }
  set own_pin [get_full_name [lindex $words end]]
  set pattern [format {-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $name]
  set view_pins [lsort -unique [lmap {all pin} [regexp -all -inline -- $pattern $text] { set pin }]]
  if {[llength $view_pins] != 1} {
    error "${top}_$mode.sdc refers $name to [llength $view_pins] pins rather than one: $view_pins"
  }
  set view_pin [lindex $view_pins 0]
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
