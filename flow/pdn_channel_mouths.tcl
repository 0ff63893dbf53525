# Rail via stacks taken out of the macro channels' mouths
# Every net into a bank or tracker channel passes one of its open ends, and a TopMetal1 strap near a macro group's
# edge drops a Metal1-to-TopMetal1 stack on each rail there, whose Metal2 to Metal5 landings take the tracks that
# global routing needs. The last strap before the bank column's east edge (26 um inside) left 37 of overflow in its
# gcell column (the record Third route), and with those stacks gone the strap at the trackers' east edge overflowed.
# Stacks between MOUTH_INSIDE um inside each group's west and east edges and MOUTH_OUTSIDE um outside them are taken
# out, over the group's height, and the rails there stay fed by the straps beyond. The Metal5 stripes are cut open
# across the same boxes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inside [expr {round($::env(MOUTH_INSIDE) * $dbu)}]
set outside [expr {round($::env(MOUTH_OUTSIDE) * $dbu)}]

# Macro groups: the bank column and the two tracker pairs
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue; set inst }]
set trackers [lmap inst $macros { if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue; set inst }]
if {[llength $banks] != 8 || [llength $trackers] != 4} {
    error "pdn_channel_mouths: found [llength $banks] banks and [llength $trackers] trackers, expected 8 and 4"
}
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set north [lmap inst $trackers { if {[[$inst getBBox] yMin] < $middle} continue; set inst }]
set south [lmap inst $trackers { if {[[$inst getBBox] yMin] >= $middle} continue; set inst }]

set mouths {}
foreach group [list $banks $north $south] {
    set west [tcl::mathfunc::min {*}[lmap inst $group { [$inst getBBox] xMin }]]
    set east [tcl::mathfunc::max {*}[lmap inst $group { [$inst getBBox] xMax }]]
    set south_edge [tcl::mathfunc::min {*}[lmap inst $group { [$inst getBBox] yMin }]]
    set north_edge [tcl::mathfunc::max {*}[lmap inst $group { [$inst getBBox] yMax }]]
    lappend mouths [list [expr {$west - $outside}] [expr {$west + $inside}] $south_edge $north_edge]
    lappend mouths [list [expr {$east - $inside}] [expr {$east + $outside}] $south_edge $north_edge]
}

proc in_mouth {x y} {
    foreach mouth $::mouths {
        lassign $mouth x_low x_high y_low y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return 1 }
    }
    return 0
}
set ::mouths $mouths

# Vias and their patches in the mouths, except over a macro
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            # Landing patches of the stacks go with them, stripes and rails stay
            if {![$box isVia] && ([[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}
                || [$box getDX] > 10 * $dbu || [$box getDY] > 10 * $dbu)} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![in_mouth $x $y]} continue
            set over_macro 0
            foreach inst $macros {
                set macro_box [$inst getBBox]
                if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax] && $y >= [$macro_box yMin] && $y <= [$macro_box yMax]} {
                    set over_macro 1
                }
            }
            if {$over_macro} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}

# Metal5 stripes cut open across the mouths
# Outside the macros they only tie the rails' stacks together, and in a mouth they take horizontal tracks.
set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stripes {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$box getDY]} { lappend stripes $box }
        }
        foreach box $stripes {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set pieces [list [list [$box xMin] [$box xMax]]]
            set cuts {}
            foreach mouth $mouths {
                lassign $mouth x_low x_high y_low y_high
                if {$y < $y_low || $y > $y_high} continue
                # Over a macro the stripe feeds its supply pins, so the cut stops at the macro's edge
                foreach inst $macros {
                    set macro_box [$inst getBBox]
                    if {$y < [$macro_box yMin] || $y > [$macro_box yMax]} continue
                    if {[$macro_box xMax] <= $x_low || [$macro_box xMin] >= $x_high} continue
                    if {[$macro_box xMin] <= $x_low} { set x_low [expr {max($x_low, [$macro_box xMax])}] }
                    if {[$macro_box xMax] >= $x_high} { set x_high [expr {min($x_high, [$macro_box xMin])}] }
                }
                if {$x_low < $x_high} { lappend cuts [list $x_low $x_high] }
            }
            foreach cut_range $cuts {
                lassign $cut_range x_low x_high
                set next {}
                foreach piece $pieces {
                    lassign $piece start end
                    if {$end <= $x_low || $start >= $x_high} { lappend next $piece; continue }
                    if {$start < $x_low} { lappend next [list $start $x_low] }
                    if {$end > $x_high} { lappend next [list $x_high $end] }
                }
                set pieces $next
            }
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set y_low [$box yMin]
            set y_high [$box yMax]
            odb::dbSBox_destroy $box
            foreach piece $pieces {
                odb::dbSBox_create $swire $layer [lindex $piece 0] $y_low [lindex $piece 1] $y_high $shape
            }
            incr cut
        }
    }
}

puts "pdn_channel_mouths: $removed vias removed and $cut Metal5 stripes cut in [llength $mouths] mouths"
foreach mouth $mouths {
    puts [format "  x %.2f to %.2f um, y %.2f to %.2f um" {*}[lmap value $mouth { expr {$value / double($dbu)} }]]
}
if {$removed == 0} {
    error "pdn_channel_mouths: no rail via in the mouths"
}
