# Supply feed points for sign-off's IR check, printed as the [power] sources of signoff/xhci_sched.toml

# The chip is expected to run horizontal TopMetal2 straps, one pair every 75.6 um, so each of the block's vertical
# TopMetal1 pins is fed only where a strap of its own net crosses it. VDD straps start 13.6 um above the die's lower
# edge and VSS straps half a pitch higher, the same offsets the block's own pins use across the die.
set strap_pitch 75.6
set strap_offset 13.6

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

set lines {}
foreach net {VDD VSS} shift [list 0.0 [expr {$strap_pitch / 2}]] {
    set pins {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    lappend pins [list $x [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
    }
    if {![llength $pins]} {
        error "power_sources: $net has no TopMetal1 pin"
    }

    set points {}
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin x bottom top
        for {set y [expr {$strap_offset + $shift}]} {$y < $die_top} {set y [expr {$y + $strap_pitch}]} {
            if {$y > $bottom + 1.0 && $y < $top - 1.0} {
                lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
            }
        }
    }
    set rows {}
    for {set i 0} {$i < [llength $points]} {incr i 4} {
        lappend rows "    [join [lrange $points $i [expr {$i + 3}]] {, }],"
    }
    lappend lines "sources.$net = \[" {*}$rows "\]"
}

set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
