# Ready register without its reset

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh tests/cases/xstate_drop_reset.tcl NETLIST OUTPUT \[REGISTER\]"
  exit 2
}
lassign $argv netlist output register

# Take the register behind bu_ready unless another is named
if {$register eq ""} {
  set register u_banks.core_ready
}

set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# Index drivers
set drivers [dict create]
set index 0
set target -1
foreach statement $statements {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell inst body]
      && $cell ni {module input output wire}} {
    foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {$pin in {Y QN CON SN H L}} {
        dict set drivers $net $index
      }
    }
    if {[string match "\\\\$register\$*" $inst] && [regexp {^(SDFH|DFF)} $cell]} {
      set target $index
    }
  }
  incr index
}
if {$target < 0} {
  error "drop reset: no register $register in $netlist"
}

proc pin_net {statement pin} {
  regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $statement -> net
  return $net
}

# Walk back from D through inverters and buffers to the first gate with several inputs
set net [pin_net [lindex $statements $target] D]
puts "drop reset: $register has D on $net"
while {1} {
  set gate [dict get $drivers $net]
  set statement [lindex $statements $gate]
  regexp {^\s*(\S+)\s+(\S+)} $statement -> cell inst
  set inputs [regexp -all -inline {\.(A[0-9]*|B[0-9]*|C[0-9]*|D[0-9]*)\(} $statement]
  if {[regexp {^(INV|BUF|HB)} $cell]} {
    set net [pin_net $statement A]
    continue
  }
  break
}

# Follow a net back through inverters and buffers to its source
proc source_of {net} {
  global drivers statements
  set inversions 0
  while {[dict exists $drivers $net]} {
    set statement [lindex $statements [dict get $drivers $net]]
    regexp {^\s*(\S+)\s+(\S+)} $statement -> cell inst
    if {![regexp {^(INV|BUF|HB)} $cell]} {
      return [list $inst $statement $inversions]
    }
    set inversions [expr {$inversions ^ [regexp {INV} $cell]}]
    set net [pin_net $statement A]
  }
  return [list $net "" $inversions]
}

# Tell whether a net comes from a reset port or the core reset synchronizer, through one gate at most
proc from_reset {net {depth 0}} {
  lassign [source_of $net] source statement
  if {$source in {rst_n ahb_hresetn} || [string match {*u_reset_sync.*} $source]} {
    return 1
  }
  if {$statement eq "" || $depth > 0} {
    return 0
  }
  foreach {match pin input} [regexp -all -inline {\.([A-Z][A-Z0-9]*)\(\s*([^()]*?)\s*\)} $statement] {
    if {$pin ni {Y} && [from_reset $input 1]} {
      return 1
    }
  }
  return 0
}

# Tie the reset input to the value at which the gate passes its other inputs
set best ""
foreach {match pin} $inputs {
  if {[from_reset [pin_net $statement $pin]]} {
    set best $pin
  }
}
if {$best eq ""} {
  error "drop reset: no input of $inst ($cell) comes from a reset"
}
set passing [expr {[regexp {^(AND|NAND|OA)} $cell] ? "1'b1" : "1'b0"}]
puts "drop reset: tying $inst ($cell) pin $best, on the reset net [pin_net $statement $best], to $passing"
regsub "\\.$best\\(\\s*\[^()\]*?\\s*\\)" $statement ".$best\($passing\)" statement
lset statements $gate $statement

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
puts "drop reset: wrote $output"
