# Metal revision picture

# Read the kit's views and the routed layout
set layout_def $::env(LAYOUT_DEF)
source [file join [file dirname [info script]] read_layout.tcl]

# Used spares and changed nets from the patch list, in OpenROAD's fixed
# highlight colours: 1 yellow, 2 cyan, 4 red
set used_group 4
set spare_group 2
set net_group 1
set used {}
set nets {}
set file [open $::env(LAYOUT_PATCH)]
foreach line [split [read $file] "\n"] {
  switch [lindex $line 0] {
    gate {
      lappend used [lindex $line 3]
    }
    net {
      lappend nets [lindex $line 1]
    }
  }
}
close $file
if {![llength $used] || ![llength $nets]} {
  error "picture: $::env(LAYOUT_PATCH) names no spare cell or net"
}

# Mark the other spares, then the used ones and the changed nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $used} {
    gui::highlight_inst $name $spare_group
  }
}
foreach name $used {
  gui::highlight_inst $name $used_group
}
foreach name $nets {
  gui::highlight_net $name $net_group
}
puts "picture: [llength $used] spare cells used, [llength $nets] changed nets"

# Frame the part of the die that the change reaches, with a legend
set dbu [$block getDbUnitsPerMicron]
lassign [split $::env(LAYOUT_AREA)] x_min y_min x_max y_max
set margin 4
set legend [list \
  #ff5030 "used spare cells" \
  #e6e600 "changed nets" \
  #00d8d8 "other spare cells"]
set x $x_min
foreach {colour text} $legend {
  add_label -position [list $x [expr {$y_min - $margin * 0.5}]] -anchor "left center" -color $colour -size 9 $text
  set x [expr {$x + ([string length $text] + 4) * 0.6}]
}
set options {}
foreach control {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" "Nets/Power" "Nets/Ground"
                 "Instances/Physical/Fill cell" "Instances/Physical/Welltap" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image -area [list $x_min [expr {$y_min - $margin}] $x_max $y_max] -width 1400 {*}$options $::env(LAYOUT_PNG)
puts "picture: wrote $::env(LAYOUT_PNG)"
