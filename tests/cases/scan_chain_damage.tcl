# Damaged scan chains

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tests/cases/scan_chain_damage.tcl cut|swap NETLIST OUTPUT"
  exit 2
}
lassign $argv mode netlist output

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# Number the scan flops in file order
set flops {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*SDFH\S+\s} $statement] && [regexp {\.SI\(\s*([^()]*?)\s*\)} $statement]} {
    lappend flops $index
  }
  incr index
}
puts "scan damage: [llength $flops] scan flops in $netlist"

proc scan_input {statement} {
  regexp {\.SI\(\s*([^()]*?)\s*\)} $statement -> net
  return $net
}

proc with_scan_input {statement net} {
  regsub {\.SI\(\s*[^()]*?\s*\)} $statement ".SI($net)" statement
  return $statement
}

proc instance_name {statement} {
  regexp {^\s*\S+\s+(\S+)} $statement -> name
  return $name
}

# Tie one scan input to 0, or exchange two, which moves the tail of one chain
# onto another, or closes a loop when both flops are on one chain
switch $mode {
  cut {
    set target [lindex $flops 999]
    set statement [lindex $statements $target]
    puts "scan damage: tying SI of [instance_name $statement] to 0, was [scan_input $statement]"
    lset statements $target [with_scan_input $statement "1'b0"]
  }
  swap {
    set first [lindex $flops 1999]
    set second [lindex $flops 3999]
    set first_net [scan_input [lindex $statements $first]]
    set second_net [scan_input [lindex $statements $second]]
    puts "scan damage: exchanging SI of [instance_name [lindex $statements $first]] ($first_net)\
      and [instance_name [lindex $statements $second]] ($second_net)"
    lset statements $first [with_scan_input [lindex $statements $first] $second_net]
    lset statements $second [with_scan_input [lindex $statements $second] $first_net]
  }
  default {
    error "scan damage: mode must be cut or swap"
  }
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "scan damage: wrote $output"
