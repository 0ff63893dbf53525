# Rail via stacks taken out of the macro channels' mouths
# Every net into a bank or tracker channel passes one of its open ends, and a TopMetal1 strap near a macro group's
# edge drops a Metal1-to-TopMetal1 stack on each rail there, whose Metal2 to Metal5 landings take the tracks that
# global routing needs. The last strap before the bank column's east edge (26 um inside) left 37 of overflow in its
# gcell column (the record Third route), and with those stacks gone the strap at the trackers' east edge overflowed.
# Stacks between MOUTH_INSIDE um inside each group's west and east edges and MOUTH_OUTSIDE um outside them are taken
# out, over the group's height, and the rails there stay fed by the straps beyond.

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

# Metal5 stripes, whose own TopVia1 cuts stay
set metal5_stripes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDir] == 1} {
                lappend metal5_stripes [list [$box yMin] [$box yMax]]
            }
        }
    }
}

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set in_mouth 0
            foreach mouth $mouths {
                lassign $mouth x_low x_high y_low y_high
                if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { set in_mouth 1 }
            }
            if {!$in_mouth} continue
            set over_macro 0
            foreach inst $macros {
                set macro_box [$inst getBBox]
                if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax] && $y >= [$macro_box yMin] && $y <= [$macro_box yMax]} {
                    set over_macro 1
                }
            }
            if {$over_macro} continue
            if {[$box getTechVia] ne "NULL"} { set via_name [[$box getTechVia] getName] } else { set via_name [[$box getBlockVia] getName] }
            set on_stripe 0
            foreach stripe $metal5_stripes {
                if {$y >= [lindex $stripe 0] && $y <= [lindex $stripe 1]} { set on_stripe 1 }
            }
            if {$on_stripe && [string match -nocase *TopVia1* $via_name]} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "pdn_channel_mouths: $removed rail vias removed in [llength $mouths] mouths"
foreach mouth $mouths {
    puts [format "  x %.2f to %.2f um, y %.2f to %.2f um" {*}[lmap value $mouth { expr {$value / double($dbu)} }]]
}
if {$removed == 0} {
    error "pdn_channel_mouths: no rail via in the mouths"
}
