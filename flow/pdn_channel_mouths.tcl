# Rail via stacks taken out of the bank channels' east mouths
# Every net into a bank channel passes its east end, and the last TopMetal1 strap before the column's edge (26 um
# inside) dropped a Metal1-to-TopMetal1 stack on each rail there, whose Metal2 to Metal5 landings took the tracks that
# global routing needed (37 of overflow in that gcell column, the record Third route). Stacks between MOUTH_WEST um
# inside the edge and MOUTH_EAST um outside it are taken out, and the rails there stay fed by the straps beyond.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    set inst
}]
if {[llength $banks] != 8} {
    error "pdn_channel_mouths: found [llength $banks] banks, expected 8"
}
set column_east [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]
set column_south [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set column_north [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set mouth_west [expr {$column_east - round($::env(MOUTH_WEST) * $dbu)}]
set mouth_east [expr {$column_east + round($::env(MOUTH_EAST) * $dbu)}]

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
            if {$x < $mouth_west || $x > $mouth_east || $y < $column_south || $y > $column_north} continue
            set over_bank 0
            foreach inst $banks {
                set bank_box [$inst getBBox]
                if {$x >= [$bank_box xMin] && $x <= [$bank_box xMax] && $y >= [$bank_box yMin] && $y <= [$bank_box yMax]} {
                    set over_bank 1
                }
            }
            if {$over_bank} continue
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
puts [format "pdn_channel_mouths: %d rail vias removed between x %.2f and %.2f um, y %.2f to %.2f um" $removed \
    [expr {$mouth_west / double($dbu)}] [expr {$mouth_east / double($dbu)}] \
    [expr {$column_south / double($dbu)}] [expr {$column_north / double($dbu)}]]
if {$removed == 0} {
    error "pdn_channel_mouths: no rail via in the mouths"
}
