# Metal revision: worst slack of each clock

source [file join [file dirname [file dirname [file normalize [info script]]]] lht setup.tcl]
source $flow_root/lib/corners.tcl
source $flow_root/lib/read_design.tcl

# Report setup at the slow corner and hold at the fast one, for each clock
proc report_clock_slacks {report} {
  set file [open $report w]
  foreach {delay corner check} {max slow setup min fast hold} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
      set clock [get_full_name [get_property $path endpoint_clock]]
      set slack [get_property $path slack]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    foreach clock {clk hclk} {
      if {![dict exists $worst $clock]} {
        error "timing: no $check path to $clock"
      }
      set line [format "%-5s %-5s %8.1f ps at %s" $clock $check [dict get $worst $clock] $corner]
      puts $file $line
      puts "timing: $line"
    }
  }
  close $file
}

# Time a saved layout on its own extraction, when this file runs alone
if {[info exists ::env(LHT_TIMING_DB)]} {
  read_stage_design $::env(LHT_TIMING_DB) -corners both -constraints propagated
  annotate_corners timing [file rootname $::env(LHT_TIMING_REPORT)].spef $platform_dir/rcx_patterns.rules
  report_clock_slacks $::env(LHT_TIMING_REPORT)
}
