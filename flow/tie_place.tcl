# Tie cells of SRAM inputs in front of their pins, after global placement
# flow/tie_share.tcl shares a tie cell among neighbouring SRAM inputs. The soft blockage over each tracker channel
# (flow/macro_place.tcl) keeps global placement out of the channel, so a tie cell whose pin faces the channel was put on
# the macro's far side: 102 of tracker 3's and 39 of tracker 1's. Their nets then cross the macro, and tie_share_lo_608
# (tracker 3's A_BIST_REN) came down on Metal4 at the top edge onto the SRAM's full-height VDD port, the two Metal4
# shorts of the record Detailed route of the credit-compare build. Each tie cell is put in the first channel row in
# front of the middle of its pins, where the read capture flops use the second row (flow/capture_place.tcl); detailed
# placement legalizes them there.

source [file join [file dirname [info script]] sram_rows.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set farthest 0
set tie_pins [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set row_y [sram_row_y $macro 1]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            set tie [$driver getInst]
            if {![$driver isOutputSignal] || [[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            dict lappend tie_pins [$tie getName] [list $pin_x $pin_y $row_y]
        }
    }
}

# A tie cell that serves several pins goes in front of their middle
dict for {name pins} $tie_pins {
    set tie [$block findInst $name]
    lassign [$tie getLocation] x y
    set sum 0
    foreach pin $pins {
        lassign $pin pin_x pin_y row_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $farthest} { set farthest $distance }
        incr sum $pin_x
    }
    set middle [expr {$sum / [llength $pins]}]
    $tie setLocation [expr {$middle - [[$tie getMaster] getWidth] / 2}] $row_y
    incr moved
}
if {$moved == 0} {
    error "tie_place: no tie cell on an SRAM input found"
}
puts [format "SRAM tie cells: %d moved in front of their pins, farthest %.1f um away before" $moved [expr {double($farthest) / $dbu}]]
