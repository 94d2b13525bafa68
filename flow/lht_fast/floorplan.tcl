# Talakmau-LHT 1 GHz grade floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_root/lib/floorplan_lib.tcl

# Plan figures of the chip's outline: lht's height less the strip that the
# branch unit takes off the south edge
set full_height 72.90
set strip_height 4.86
set macro_halo 1.0
set north_band_density 0.60
set overlay_patterns {u_overlay.*}
set north_band_patterns {u_lookup*}

# Read the outline, the M4 tracks, the banks and the pins of the next
# stepping's place, which the shrunk outlines hold
set record_path $flow_root/lht_fast/outline.tsv
set record [read_outline_record $record_path $dbu]

# Outline, rows and tracks
lassign [lrange [lsearch -inline -index 0 $record die] 1 end] die_x0 die_y0 die_x1 die_y1
set core_width [um [expr {$die_x1 - $die_x0}]]
set core_height [um [expr {$die_y1 - $die_y0}]]
if {abs($core_height - ($full_height - $strip_height)) > 0.001} {
  error "floorplan: the recorded outline is $core_height um tall, expected [expr {$full_height - $strip_height}] um"
}
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: %.3f x %.3f um, %d rows" $core_width $core_height [llength [$block getRows]]]

# Lay the M4 tracks on the chip's grid, which the east and west pins follow
set m4 [[ord::get_db_tech] findLayer $pin_layer_horizontal]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
set m4_tracks [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $record tracks] $pin_layer_horizontal]
lassign [lrange [lsearch -inline -index 2 $m4_tracks X] 3 5] x_start x_count x_step
lassign [lrange [lsearch -inline -index 2 $m4_tracks Y] 3 5] y_start y_count y_step
make_tracks $pin_layer_horizontal -x_offset [um $x_start] -x_pitch [um $x_step] \
  -y_offset [um $y_start] -y_pitch [um $y_step]

# Place the banks where the shrunk outlines hold them
set orientations {N R0 FN MY}
set macros {}
foreach entry [lsearch -all -inline -index 0 $record bank] {
  lassign $entry kind name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: the netlist has no bank $name"
  }
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation [dict get $orientations $orient] -exact
  lappend macros $inst
}
if {[llength $macros] != 8} {
  error "floorplan: expected eight banks in $record_path, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set channel_width [um [expr {[[[lindex $macros 1] getBBox] xMin] - [[[lindex $macros 0] getBBox] xMax]}]]
puts [format "floorplan: banks placed, channel %.2f um" $channel_width]

# Keep cells off the macros and their halos
foreach inst $macros {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  $inst setPlacementStatus FIRM
}

# Insert taps and build the grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_root/lib/pdn.tcl

# Place each signal pin on its recorded shape
place_recorded_pins $block $record 0

# Fence the lookup logic in the north band
set scan_master [$db findMaster $scan_cell]
lassign [group_cells $north_band_patterns $scan_master $scan_keep_plain] north_cells north_area
set site_object [[lindex [$block getRows] 0] getSite]
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]
set band_height [snap_up [expr {max(5.0, $north_area / ($north_band_density * $core_width / 2.0))}] $row_height]
set band_bottom [expr {$core_height - $band_height}]
make_region north_band [list [list [snap_down [expr {$core_width / 4.0}] $site_width] $band_bottom \
  [snap_down [expr {3.0 * $core_width / 4.0}] $site_width] $core_height]] $north_cells

# Leave the overlay unfenced, as in lht
lassign [group_cells $overlay_patterns $scan_master $scan_keep_plain] overlay_cells overlay_area
puts [format "floorplan: overlay %.1f um2 unfenced" $overlay_area]
