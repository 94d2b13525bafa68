# Cell count of a placed database

# Count standard cells apart from taps, fill and decap
set block [ord::get_db_block]
set cells 0
set taps 0
set macros 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        incr taps
    } elseif {[string match FILL* $name] || [string match DECAP* $name]} {
        continue
    } else {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "placed_cells %d" $cells]
puts [format "cell_area_um2 %.1f" $area]
puts [format "taps %d" $taps]
puts [format "macros %d" $macros]
