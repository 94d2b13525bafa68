# Layout picture by unit

# Read the kit's views and the routed layout
set layout_def $::env(LAYOUT_DEF)
source [file join [file dirname [info script]] read_layout.tcl]

# Map units to highlight groups
# OpenROAD's eight highlight colours are fixed: 0 green, 1 yellow, 2 cyan,
# 3 magenta, 4 red, 5 dark green, 6 dark magenta, 7 blue.
set entries 1
set overlay 3
set lookup 0
set banks 7
set bus 2
set clock 4
set no_unit 6
set name_rules [list \
    *u_icg*               $clock \
    clkbuf*               $clock \
    u_overlay.g_entry*    $entries \
    u_overlay.*           $overlay \
    u_lookup0.*           $lookup \
    u_lookup1.*           $lookup \
    u_arbiter.*           $banks \
    u_banks.*             $banks \
    u_ahb_slave.*         $bus \
    u_bridge_core.*       $bus \
    u_regs.*              $bus]

# Assign units by instance name
set logic {}
set named 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        set unit($inst) $banks
        continue
    }
    if {![string match CORE* $type]} {
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    lappend logic $inst
    foreach {pattern group} $name_rules {
        if {[string match $pattern [$inst getName]]} {
            set unit($inst) $group
            incr named
            break
        }
    }
}
puts "picture: [llength $logic] cells, $named named by unit"

# Collect the signal nets of each cell
# Nets that reach more than net_limit cells (reset, scan enable, wide selects)
# are skipped, because they tie every unit together.
set net_limit 24
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        lappend members [$iterm getInst]
    }
    if {[llength $members] > $net_limit} {
        continue
    }
    foreach inst $members {
        lappend neighbours($inst) $members
    }
}

# Give each unnamed cell the unit most common among its nearest named cells
set frontier [lmap inst $logic {expr {[info exists unit($inst)] ? $inst : [continue]}}]
set step 0
while {[llength $frontier] > 0} {
    incr step
    array unset votes
    foreach inst $frontier {
        if {![info exists neighbours($inst)]} {
            continue
        }
        foreach members $neighbours($inst) {
            foreach other $members {
                if {![info exists unit($other)]} {
                    lappend votes($other) $unit($inst)
                }
            }
        }
    }
    set frontier {}
    foreach {inst groups} [array get votes] {
        set best {}
        set best_count 0
        foreach group [lsort -unique $groups] {
            set count [llength [lsearch -all -exact $groups $group]]
            if {$count > $best_count} {
                set best $group
                set best_count $count
            }
        }
        set unit($inst) $best
        lappend frontier $inst
    }
    puts "picture: step $step attributed [llength $frontier] cells"
}

# Highlight cells and macros
array set group_cells {}
foreach inst [concat $logic [lmap i [$block getInsts] {expr {[[$i getMaster] getType] eq "BLOCK" ? $i : [continue]}}]] {
    set group [expr {[info exists unit($inst)] ? $unit($inst) : $no_unit}]
    gui::highlight_inst [$inst getName] $group
    incr group_cells($group)
}

# Draw the clock nets from the clock pins down to the gates
# The walk stops at the clock gates, because the gated trees of the overlay
# entries below them cover the whole die.
set pending {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
        lappend pending [$bterm getNet]
    }
}
set clock_nets 0
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    gui::highlight_net [$net getName] $clock
    incr clock_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "picture: cells by group [lsort -integer -stride 2 [array get group_cells]], $clock_nets clock nets drawn"

# Set the frame and label style
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin 24
set text_size 9
set colours {0 #33dd33 1 #e6e600 2 #00d8d8 3 #e040e0 4 #ff5030 5 #2e9e2e 6 #a060a0 7 #6070ff}

proc label_at {x y anchor colour size text} {
    add_label -position [list $x $y] -anchor $anchor -color $colour -size $size $text
}

# Name the pin groups beside their edges
set top [expr {$height + 5}]
label_at [expr {$width * 0.29}] $top "bottom center" white $text_size "north: up0_*, lk0_*"
label_at [expr {$width * 0.50}] $top "bottom center" white $text_size "clk, rst_n"
label_at [expr {$width * 0.71}] $top "bottom center" white $text_size "lk1_*, up1_*"
label_at [expr {$width * 0.68}] -2.5 "left center" white $text_size "south: mp_*, rt_*, bu_*"
label_at -6 [expr {$height * 0.86}] "right center" white $text_size "ahb_*"
label_at -6 [expr {$height * 0.74}] "right center" white $text_size "hclk"
label_at [expr {$width + 6}] [expr {$height * 0.85}] "left center" white $text_size "scan_*"

# Write the legend in two rows under the die
set legend [list \
    $entries "overlay entries" \
    $overlay "overlay pointers, pick, read" \
    $lookup "lookup pipes" \
    $bus "AHB slave, bridge, registers" \
    $banks "arbiter, banks, SRAM macros" \
    $clock "clock buffers, gates, root nets" \
    $no_unit "logic of no unit" ]
# Space the entries by their length, about 2.4 um a character at this size
set slot 0
set x 0
foreach {group text} $legend {
    if {$slot == 4} {
        set x 0
    }
    set y [expr {$slot < 4 ? -$margin * 0.45 : -$margin * 0.8}]
    label_at $x $y "left center" [dict get $colours $group] $text_size $text
    set x [expr {$x + ([string length $text] + 4) * 2.4}]
    incr slot
}

# Save the picture with instance fill, highlights and pins only
set options {}
foreach control {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" "Nets/Power" "Nets/Ground"
                 "Instances/Physical/Fill cell" "Instances/Physical/Welltap" "Misc/Instances/Names"} {
    lappend options -display_option [list $control false]
}
set image_width 900
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set image_width $::env(LAYOUT_WIDTH)
}
set area [list -$margin -$margin [expr {$width + $margin}] [expr {$height + $margin * 0.5}]]
save_image -area $area -width $image_width {*}$options $::env(LAYOUT_PNG)
puts "picture: wrote $::env(LAYOUT_PNG)"
