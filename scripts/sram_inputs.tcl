# SRAM input nets: driver-to-pin distance and slew at the slow corner
# Usage: openroad -exit scripts/sram_inputs.tcl, with ODB, SPEF (a file, 'extract' or empty for placement estimates)
# and LIMIT_UM, the longest driver-to-pin distance allowed (the check fails beyond it).

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set ::env(CORNER) slow
source $root/scripts/read_corner.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[string match A_BIST* $pin_name] || $pin_name eq "A_DLY"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} continue
        if {[[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
        set pin [get_pins [$inst getName]/$pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend rows [list $distance $slew [$inst getName]/$pin_name [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    }
}
if {![llength $rows]} { error "sram_inputs: no driven SRAM input found" }

puts "parasitics $parasitics"
puts "SRAM inputs: [llength $rows]"
puts "Longest driver-to-pin distances:"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "  %8.1f um  %6.3f ns  %s  <- %s (%s)" {*}$row]
}
puts "Worst slews:"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    puts [format "  %8.1f um  %6.3f ns  %s  <- %s (%s)" {*}$row]
}
set longest [lindex [lsort -real -decreasing -index 0 $rows] 0 0]
set worst_slew [lindex [lsort -real -decreasing -index 1 $rows] 0 1]
puts [format "longest_um %.1f" $longest]
puts [format "worst_slew_ns %.3f" $worst_slew]
if {$longest > $::env(LIMIT_UM)} {
    puts [format "FAIL longest driver-to-pin distance %.1f um over %.1f um" $longest $::env(LIMIT_UM)]
    exit 1
}
puts [format "ok longest driver-to-pin distance %.1f um within %.1f um" $longest $::env(LIMIT_UM)]
