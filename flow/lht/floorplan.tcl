# Talakmau-LHT floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan figures
set target_utilization 0.50
set aspect_ratio 4.0
set shrink_strip_share 0.06
set macro_halo 1.0
set macro_spacing 0.5
set channel_density 0.60
set hold_buffers_per_input 5
set north_band_density 0.60
set south_band_height 5.0
set overlay_patterns {u_overlay.*}

# Keep release 1.0's outline and pins, which the chip is planned on, rather
# than size and place them anew for a netlist that later mends have grown.
# The outline is its width and full height, and the pins are those of the
# shrunk outlines' record, raised by the strip off the south edge.
set frozen_outline {288.522 72.90}
set pin_record $flow_root/lht_fast/outline.tsv
set north_band_patterns {u_lookup*}

source $flow_root/lib/floorplan_lib.tcl

# Find the site and the macros
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL" && $site_object ne ""} {
    break
  }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set scan_master [$db findMaster $scan_cell]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bank
    lappend macros [list $bank $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] != 8} {
  error "floorplan: expected eight SRAM banks, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr {8 * $macro_width * $macro_height}]

# Size the core from the cell area, unless the outline is frozen
set cell_area [planned_cell_area [$block getInsts] $scan_master $scan_keep_plain]
if {[llength $frozen_outline]} {
  lassign $frozen_outline core_width full_height
} else {
  set core_area [expr {$cell_area / $target_utilization + $macro_area}]
  set full_rows [expr {int([snap_up [expr {sqrt($core_area / $aspect_ratio) / $row_height}] 2])}]
  set full_height [expr {$full_rows * $row_height}]
  set core_width [snap_up [expr {$core_area / $full_height}] $site_width]
}

# Take the shrink strip off the south edge
set strip_rows [expr {int([snap_up [expr {$shrink_strip_share * $full_height / $row_height}] 2])}]
set strip_height [expr {$strip_rows * $row_height}]
if {$config eq "lht_shrink"} {
  set core_height [expr {$full_height - $strip_height}]
  set chip_offset $strip_height
} else {
  set core_height $full_height
  set chip_offset 0.0
}
puts [format "floorplan: cell area %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), strip %d rows (%.2f um)" \
  $cell_area $macro_area $core_width $core_height [expr {round($core_height / $row_height)}] $strip_rows $strip_height]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Size each pair's channel from the logic at the SRAM inputs
set macro_inputs 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
    incr macro_inputs
  }
}
set select_area [master_area [$db findMaster AO22x1_ASAP7_75t_L]]
set hold_area [master_area [$db findMaster $hold_buffer_cell]]
set input_area [expr {[master_area $scan_master] + $select_area + $hold_buffers_per_input * $hold_area}]
set channel_logic [expr {2 * $macro_inputs * $input_area / $channel_density}]
set channel_width [snap_up [expr {$channel_logic / $macro_height + 2 * $macro_halo}] $site_width]
set pair_width [expr {2 * $macro_width + $channel_width + $site_width}]
puts [format "floorplan: %d inputs a bank, channel %.2f um, pair %.2f um" $macro_inputs $channel_width $pair_width]
if {2 * $pair_width > $core_width / 3.0} {
  error "floorplan: two pairs ([expr {2 * $pair_width}] um) do not fit in a third of the width"
}

# Place the banks in mirrored pairs, two pairs at each end, pin edges facing across each channel
# Neighbouring pairs stand apart, since the SRAMs' M4 shapes reach their
# outer edges and broke the spacing rule where two of them touched.
set x0 0.0
set x1 [snap_up [expr {$x0 + $macro_width + $channel_width}] $site_width]
set x2 [snap_up [expr {$x1 + $macro_width + $macro_spacing}] $site_width]
set x3 [snap_up [expr {$x2 + $macro_width + $channel_width}] $site_width]
set x7 [snap_down [expr {$core_width - $macro_width}] $site_width]
set x6 [snap_down [expr {$x7 - $channel_width - $macro_width}] $site_width]
set x5 [snap_down [expr {$x6 - $macro_width - $macro_spacing}] $site_width]
set x4 [snap_down [expr {$x5 - $channel_width - $macro_width}] $site_width]
foreach bank {0 1 2 3 4 5 6 7} orientation {MY R0 MY R0 MY R0 MY R0} {
  place_macro -macro_name [[lindex $macros $bank] getName] -location [list [set x$bank] 0] \
    -orientation $orientation -exact
}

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

# Place the pins where the record has them, on the full outline above the strip
place_recorded_pins $block [read_outline_record $pin_record $dbu] [dbu [expr {$strip_height - $chip_offset}]]

# Fence the lookup logic in the north band
lassign [group_cells $north_band_patterns $scan_master $scan_keep_plain] north_cells north_area
set band_height [snap_up [expr {max(5.0, $north_area / ($north_band_density * $core_width / 2.0))}] $row_height]
set band_bottom [expr {$core_height - $band_height}]
make_region north_band [list [list [snap_down [expr {$core_width / 4.0}] $site_width] $band_bottom \
  [snap_down [expr {3.0 * $core_width / 4.0}] $site_width] $core_height]] $north_cells

# Leave the overlay unfenced. Fenced at 75% under the merge, it left a third
# of the die over the routing capacity and global routing failed; spread
# over the core by the placer it routes, and its search still meets timing.
lassign [group_cells $overlay_patterns $scan_master $scan_keep_plain] overlay_cells overlay_area
puts [format "floorplan: overlay %.1f um2 unfenced" $overlay_area]
