# Placement density picture

# Read the kit's views and the routed layout
set layout_def $::env(DENSITY_DEF)
source [file join [file dirname [info script]] read_layout.tcl]

# Grid the cell area in 4 um bins
# Fill and tap cells are left out of the map, so a full bin reads as logic.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement ShowNumbers 0
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement rebuild
puts "density: placement map built"

# Save the map over the macros and pins, without routing
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach control {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" "Nets/Power" "Nets/Ground"
                 "Instances/Physical/Fill cell" "Instances/Physical/Welltap" "Misc/Instances/Names"} {
    lappend options -display_option [list $control false]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
add_label -position [list 0 -6] -anchor "left center" -color white -size 9 \
    "placement density in 4 um bins, fill and tap cells excluded"
set image_width 900
if {[info exists ::env(DENSITY_WIDTH)]} {
    set image_width $::env(DENSITY_WIDTH)
}
save_image -area [list -12 -12 [expr {$width + 48}] [expr {$height + 8}]] -width $image_width {*}$options $::env(DENSITY_PNG)
puts "density: wrote $::env(DENSITY_PNG)"
