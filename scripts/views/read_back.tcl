# Netlist, parasitics and constraints read back, and the constraints' timing
# compared with the block's own

set views_dir $::env(LHT_VIEWS)
set mode $::env(LHT_VIEW_MODE)
set corner [expr {[info exists ::env(LHT_VIEW_CORNER)] ? $::env(LHT_VIEW_CORNER) : "ss"}]
set top lht
set sdc [expr {[info exists ::env(LHT_VIEW_SDC)] ? $::env(LHT_VIEW_SDC) : "$views_dir/${top}_$mode.sdc"}]
set block [expr {[info exists ::env(LHT_VIEW_BLOCK)] ? $::env(LHT_VIEW_BLOCK) : ""}]
set report [expr {[info exists ::env(LHT_VIEW_REPORT)] ? $::env(LHT_VIEW_REPORT) : ""}]
set tolerance [expr {[info exists ::env(LHT_VIEW_TOLERANCE)] ? $::env(LHT_VIEW_TOLERANCE) : 2}]
set count [expr {[info exists ::env(LHT_VIEW_ENDPOINTS)] ? $::env(LHT_VIEW_ENDPOINTS) : 10}]
# Setup is closed at SS and hold at FF
set min_max [dict get {ss max tt max ff min} $corner]
set check [dict get {max setup min hold} $min_max]
source [file join [file dirname [file normalize [info script]]] endpoints.tcl]

# The block's own timing of the mode at the corner: the reference registers of
# each clock, and the worst endpoints of each clock
proc read_block {file_name} {
  set refs {}
  set ends {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      ref {
        if {[llength $fields] != 8} {
          error "unparsed line in [file tail $file_name]: $line"
        }
        dict set refs [lindex $fields 1] [lrange $fields 2 end]
      }
      end {
        if {[llength $fields] != 9} {
          error "unparsed line in [file tail $file_name]: $line"
        }
        dict lappend ends [lindex $fields 1] [lrange $fields 3 end]
      }
    }
  }
  close $file
  if {![dict size $ends]} {
    error "no endpoints in [file tail $file_name]"
  }
  list $refs $ends
}

# What the view's reference register adds to the slack of a block's path:
# at_mean_arrival may pick another register in the view than in the block's
# own session, and the view's budgets then stand by the difference of the two
# arrivals (early for the launch of a hold path and the capture of a setup
# path). A later launch takes setup slack and gives hold slack, and a later
# capture the reverse. A path from an input to an output has the reference
# register at both ends, and OpenSTA removes the spread of its early and late
# arrival as common to both, so there the two choices time alike.
proc correction {refs row end_clock min_max} {
  lassign $row pin slack start start_is_input start_clock end_is_output
  set sign [expr {$min_max eq "min" ? 1 : -1}]
  set total 0.0
  if {$start_is_input && [dict exists $refs $start_clock]} {
    lassign [dict get $refs $start_clock] own_pin own_early own_late view_pin view_early view_late
    set total [expr {$total + $sign * ($min_max eq "min" ? $view_early - $own_early : $view_late - $own_late)}]
  }
  if {$end_is_output && [dict exists $refs $end_clock]} {
    lassign [dict get $refs $end_clock] own_pin own_early own_late view_pin view_early view_late
    set total [expr {$total - $sign * ($min_max eq "min" ? $view_late - $own_late : $view_early - $own_early)}]
  }
  if {$start_is_input && $end_is_output && $start_clock eq $end_clock && [dict exists $refs $end_clock]} {
    lassign [dict get $refs $end_clock] own_pin own_early own_late view_pin view_early view_late
    set total [expr {$total + ($view_late - $view_early) - ($own_late - $own_early)}]
  }
  return $total
}

if {[catch {
  foreach liberty $::env(LHT_LIBERTY) {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $liberty]
  }
  read_verilog $views_dir/$top.v
  link_design $top
  puts "read_back: $top.v has [llength [get_cells *]] instances and [llength [get_ports *]] ports"

  # Every driver with a load must be annotated by each corner's parasitics
  # (those of LHT_VIEW_SPEFS, by default all three). A few cell outputs drive
  # nets without loads, which have no wires. This corner's parasitics are
  # read last and stay.
  set spef_corners [expr {[info exists ::env(LHT_VIEW_SPEFS)] ? $::env(LHT_VIEW_SPEFS) : {ss tt ff}}]
  foreach spef_corner [concat [lsearch -all -inline -not -exact $spef_corners $corner] $corner] {
    read_spef $views_dir/${top}_$spef_corner.spef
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
    puts "read_back: ${top}_$spef_corner.spef leaves $unannotated drivers without loads and $partial in part unannotated"
    if {$loaded || $partial} {
      error "${top}_$spef_corner.spef leaves $loaded loaded drivers unannotated and $partial in part"
    }
  }

  # The constraints must stand alone
  set text [read [set file [open $sdc]]]
  close $file
  if {[regexp -line {^\s*source\s|at_mean_arrival} $text]} {
    error "[file tail $sdc] still sources a file or calls at_mean_arrival"
  }
  read_sdc $sdc
  puts "read_back: [file tail $sdc] has [llength [all_clocks]] clocks, read at [string toupper $corner]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # The view must time the block as the block's own timing does: the same
  # slack within the tolerance at the block's worst endpoints of each clock,
  # and the same worst slacks, rank by rank
  if {$block ne ""} {
    lassign [read_block $block] refs ends
    set view [::view_endpoints::worst $min_max $count]
    set lines [list "[file tail $sdc] read back at [string toupper $corner] against the block's own timing\
      ([file tail $block]), $check slack in ps, tolerance $tolerance"]
    set failures 0
    set compared 0
    dict for {clock rows} $ends {
      if {[dict exists $refs $clock]} {
        lassign [dict get $refs $clock] own_pin own_early own_late view_pin view_early view_late
        lappend lines "" "$clock: the block refers its ports to $own_pin, the view to $view_pin," \
          [format "  which the clock reaches %+.2f ps (early) and %+.2f ps (late) from it here" \
            [expr {$view_early - $own_early}] [expr {$view_late - $own_late}]]
      }
      lappend lines "" [format "%4s  %-58s %9s %9s %9s %9s" rank "$clock endpoint" block correct view difference]
      set corrected {}
      foreach row $rows {
        lappend corrected [expr {[lindex $row 1] + [correction $refs $row $clock $min_max]}]
      }
      set rank 0
      foreach row [lrange $rows 0 [expr {$count - 1}]] corrected_slack [lrange $corrected 0 [expr {$count - 1}]] {
        incr rank
        set pin [lindex $row 0]
        set at [::view_endpoints::at $pin $clock $min_max]
        if {![llength $at]} {
          lappend lines [format "%4d  %-58s %9.2f %9.2f %9s %9s  over" $rank $pin [lindex $row 1] $corrected_slack none ""]
          incr failures
          continue
        }
        set difference [expr {[lindex $at 1] - $corrected_slack}]
        set mark [expr {abs($difference) > $tolerance ? "  over" : ""}]
        if {$mark ne ""} {
          incr failures
        }
        incr compared
        lappend lines [format "%4d  %-58s %9.2f %9.2f %9.2f %+9.2f%s" $rank $pin [lindex $row 1] $corrected_slack \
          [lindex $at 1] $difference $mark]
      }
      # Rank by rank, the view's worst slacks against the block's
      lappend lines "" [format "%4s  %-58s %9s %9s %9s" rank "$clock endpoint, worst in the view" view block difference]
      set ranked [lsort -real $corrected]
      set view_rows [expr {[dict exists $view $clock] ? [dict get $view $clock] : {}}]
      if {[llength $view_rows] < min($count, [llength $rows])} {
        lappend lines "  the view has [llength $view_rows] endpoints of $clock, the block [llength $rows]  over"
        incr failures
      }
      set rank 0
      foreach row $view_rows {
        set block_slack [lindex $ranked $rank]
        incr rank
        set difference [expr {[lindex $row 1] - $block_slack}]
        set mark [expr {abs($difference) > $tolerance ? "  over" : ""}]
        if {$mark ne ""} {
          incr failures
        }
        incr compared
        lappend lines [format "%4d  %-58s %9.2f %9.2f %+9.2f%s" $rank [lindex $row 0] [lindex $row 1] $block_slack $difference $mark]
      }
    }
    dict for {clock rows} $view {
      if {![dict exists $ends $clock]} {
        lappend lines "" "the view times endpoints of $clock, which the block's timing has not  over"
        incr failures
      }
    }
    lappend lines "" "$failures of $compared slacks differ by more than $tolerance ps" \
      "The block's slack is corrected (column correct) by the arrival of the view's reference register against" \
      "the block's own at this corner, on paths from an input or to an output port."
    if {$report ne ""} {
      set file [open $report w]
      puts $file [join $lines \n]
      close $file
    }
    puts [join $lines \n]
    if {$failures} {
      error "[file tail $sdc] times the block differently from its own timing at [string toupper $corner]"
    }
  }
} message]} {
  puts "read_back: FAIL: $message"
  exit 1
}
puts "read_back: pass"
