# Scan chains of a netlist

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/scan_chain_trace.tcl NETLIST CHAINS"
  exit 2
}
lassign $argv netlist chains

# Read the netlist
set file [open $netlist]
set text [read $file]
close $file

# Collect instances and the pins on each net
set cells [dict create]
set loads [dict create]
set flop_count 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell inst body]} {
    continue
  }
  if {$cell in {module input output wire inout assign}} {
    continue
  }
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
    if {$net ne ""} {
      dict lappend loads $net [list $inst $pin]
    }
  }
  dict set cells $inst [list $cell $pins]
  if {[regexp {^SDFH} $cell]} {
    incr flop_count
  }
}
puts "scan trace: $flop_count scan flops in [dict size $cells] instances"

proc is_scan_flop {cell} {
  return [regexp {^SDFH} $cell]
}

# Find the scan inputs behind a net, through buffers and inverters
proc scan_inputs_behind {net port} {
  global cells loads
  set found {}
  set port_inversions -1
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {$current eq $port} {
      set port_inversions $inversions
      continue
    }
    if {![dict exists $loads $current]} {
      continue
    }
    foreach load [dict get $loads $current] {
      lassign $load inst pin
      lassign [dict get $cells $inst] cell pins
      if {[is_scan_flop $cell] && $pin eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $cell] && [dict exists $pins Y]} {
        set flip [regexp {INV} $cell]
        lappend queue [list [dict get $pins Y] [expr {$inversions ^ $flip}]]
      }
    }
  }
  return [list $found $port_inversions]
}

# Follow each chain from scan_in to scan_out
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_in\[$chain\]"
  set port "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set first ""
  set last ""
  set status ok
  while {1} {
    lassign [scan_inputs_behind $net $port] found port_inversions
    if {[llength $found] == 0 && $port_inversions >= 0} {
      set inversions [expr {$inversions ^ $port_inversions}]
      break
    }
    if {[llength $found] == 0} {
      set status "broken after $length flops: $net reaches neither a scan input nor $port"
      break
    }
    if {[llength $found] > 1} {
      set status "broken after $length flops: $net forks to [llength $found] scan inputs"
      break
    }
    lassign [lindex $found 0] inst flip
    if {[dict exists $seen $inst]} {
      set status "broken after $length flops: $inst is already on chain [dict get $seen $inst]"
      break
    }
    dict set seen $inst $chain
    incr length
    set inversions [expr {$inversions ^ $flip ^ 1}]
    if {$first eq ""} {
      set first $inst
    }
    set last $inst
    set net [dict get [lindex [dict get $cells $inst] 1] QN]
  }
  if {$status eq "ok"} {
    puts "chain $chain length $length inversions $inversions first $first last $last"
  } else {
    puts "chain $chain $status"
  }
}
puts "scan trace: [dict size $seen] of $flop_count scan flops are on a chain"
