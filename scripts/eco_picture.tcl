# ECO layout picture

# Read the kit's views and the routed layout
set layout_def $::env(LAYOUT_DEF)
source [file join [file dirname [info script]] read_layout.tcl]

# Groups by cell name, in OpenROAD's fixed highlight colours: 1 yellow,
# 2 cyan, 3 magenta, 4 red
set new_logic 4
set new_flops 1
set spares 2
set retired 3
set retired_names {}
if {[info exists ::env(LAYOUT_RETIRED)]} {
  set file [open $::env(LAYOUT_RETIRED)]
  set retired_names [split [string trim [read $file]] "\n"]
  close $file
}

# Mark the ECO's cells, and the repair cells that the ECO's stages added
# between them, which carry the names of the repair
set counts [dict create $new_logic 0 $new_flops 0 $spares 0 $retired 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.peak* $name]} {
    set group $new_flops
  } elseif {[string match peak_* $name]} {
    set group $new_logic
  } elseif {[string match spare_* $name]} {
    set group $spares
  } elseif {$name in $retired_names} {
    set group $retired
  } else {
    continue
  }
  gui::highlight_inst $name $group
  dict incr counts $group
}
puts "picture: new logic [dict get $counts $new_logic], new flops [dict get $counts $new_flops],\
  spare cells [dict get $counts $spares], retired cells [dict get $counts $retired]"

# Frame, legend and save
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin 16
set legend [list \
  $new_logic #ff5030 "new logic and occupancy buffers" \
  $new_flops #e6e600 "PEAK flops" \
  $spares #00d8d8 "spare groups" \
  $retired #e040e0 "retired cells"]
set x 0
foreach {group colour text} $legend {
  add_label -position [list $x [expr {-$margin * 0.5}]] -anchor "left center" -color $colour -size 9 $text
  set x [expr {$x + ([string length $text] + 4) * 2.4}]
}
set options {}
foreach control {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" "Nets/Power" "Nets/Ground"
                 "Instances/Physical/Fill cell" "Instances/Physical/Welltap" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
set image_width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1200}]
save_image -area [list -$margin -$margin [expr {$width + $margin}] [expr {$height + $margin * 0.5}]] \
  -width $image_width {*}$options $::env(LAYOUT_PNG)
puts "picture: wrote $::env(LAYOUT_PNG)"
