# Read capture flops in front of their SRAM pins, after global placement
# The placer pulls the flops that take A_DOUT towards their fanout, but the SRAM's clock-to-output leaves little of
# the cycle for wire. Each one, with any buffer before it, is put in the channel row right in front of its pin, and
# detailed placement legalizes them there.

set block [ord::get_db_block]
source [file join [file dirname [info script]] sram_rows.tcl]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set row_y [sram_row_y $macro 2]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {$load eq $iterm || [$load isOutputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                set buffer [regexp {^sg13g2_(buf|dlygate)} $master]
                if {!$buffer && (![string match sg13g2_sdf* $master] || [[$load getMTerm] getName] ne "D")} continue
                $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $row_y
                incr moved
                if {$buffer} { lappend nets [[$cell findITerm X] getNet] }
            }
        }
    }
}
puts "Read capture: $moved cells moved in front of their SRAM pins"
