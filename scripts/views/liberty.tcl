# Reading and editing a Liberty file as written by a timing model writer
#
# The file is kept as its lines. Each group (library, template, cell, pin,
# timing, table) is a dict with its type, name, first and last line, parent
# and simple attributes; tables also keep index_1, index_2 and values as
# lists of numbers. Edits replace whole lines and are applied from the end.

namespace eval liberty {}

# Read a file into {lines groups}
proc liberty::read_file {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set groups {}
  set stack {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*([A-Za-z_0-9]+)\s*\(([^()]*)\)\s*\{\s*$} $line -> type name]} {
      set id [llength $groups]
      lappend groups [dict create type $type name [string trim $name { "}] start $i end -1 \
        parent [lindex $stack end] attributes {}]
      lappend stack $id
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      if {![llength $stack]} {
        error "liberty: unbalanced brace at line [expr {$i + 1}] of $file"
      }
      lset groups [lindex $stack end] [dict replace [lindex $groups [lindex $stack end]] end $i]
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*(index_[123]|values)\s*\((.*)$} $line -> key text]} {
      # A table's axis or values, over one or more lines up to ");"
      while {![regexp {\)\s*;\s*$} $text] && $i + 1 < $count} {
        incr i
        append text [lindex $lines $i]
      }
      set rows [lmap row [regexp -all -inline {"[^"]*"} $text] {split [string trim $row \"] ,}]
      if {$key ne "values"} {
        set rows [lindex $rows 0]
      }
      set group [lindex $groups [lindex $stack end]]
      dict set group attributes $key $rows
      lset groups [lindex $stack end] $group
    } elseif {[regexp {^\s*([A-Za-z_0-9]+)\s*:\s*(.*?)\s*;\s*$} $line -> key value]} {
      if {[llength $stack]} {
        set group [lindex $groups [lindex $stack end]]
        dict set group attributes $key [string trim $value \"]
        lset groups [lindex $stack end] $group
      }
    }
  }
  if {[llength $stack]} {
    error "liberty: $file ends inside a group"
  }
  list $lines $groups
}

# Ids of the groups of a type, below a parent if one is given
proc liberty::children {groups type {parent ""}} {
  set ids {}
  set id 0
  foreach group $groups {
    if {[dict get $group type] eq $type && ($parent eq "" || [dict get $group parent] eq $parent)} {
      lappend ids $id
    }
    incr id
  }
  return $ids
}

# Attribute of a group, or a default
proc liberty::attribute {groups id key {default ""}} {
  set attributes [dict get [lindex $groups $id] attributes]
  if {[dict exists $attributes $key]} {
    return [dict get $attributes $key]
  }
  return $default
}

# Index of a table on one axis, its own or its template's
proc liberty::table_index {groups id axis} {
  set own [liberty::attribute $groups $id index_$axis]
  if {[llength $own]} {
    return $own
  }
  set template [dict get [lindex $groups $id] name]
  foreach candidate [liberty::children $groups lu_table_template] {
    if {[dict get [lindex $groups $candidate] name] eq $template} {
      return [liberty::attribute $groups $candidate index_$axis]
    }
  }
  error "liberty: no template $template"
}

# Lines of a table group with its own index and values, rows over index_1.
# Values keep 0.001 ps, as the caller rounds them.
proc liberty::table_lines {type template index_1 index_2 rows indent} {
  set lines [list "$indent$type\($template\) \{"]
  lappend lines "$indent  index_1(\"[join [lmap x $index_1 {format %.4f $x}] ,]\");"
  if {[llength $index_2]} {
    lappend lines "$indent  index_2(\"[join [lmap x $index_2 {format %.4f $x}] ,]\");"
  }
  set texts [lmap row $rows {string cat \" [join [lmap x $row {format %.3f $x}] ,] \"}]
  lappend lines "$indent  values([join $texts ",\\\n$indent         "]);"
  lappend lines "$indent\}"
  return $lines
}

# Apply edits {first last text} to the lines, where text replaces lines
# first to last (last = first - 1 inserts before first), and write the file
proc liberty::write_file {file lines edits} {
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last text
    set lines [lreplace $lines $first $last {*}[split $text \n]]
  }
  set handle [open $file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}
