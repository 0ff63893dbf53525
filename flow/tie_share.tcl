# Shared tie cells, after scan replacement and before the power grid
# Synthesis leaves one tie cell of each kind. The stock floorplan step (repair_tie_fanout, skipped with
# SKIP_REPAIR_TIE_FANOUT) gave every load its own copy: 7,117 tiehi and 1,516 tielo on the round's netlist, 1.8% of
# the core, nearly all on the reset pins of registers that have no reset. Here a tie cell drives up to TIE_FANOUT
# standard-cell pins (Liberty's default fanout limit is 8) of one register, so that the placer puts it among them. A
# tie shared in name order across registers ran from one port's FIFO to the next and broke the antenna rule on
# Metal2 (the record Base route with shared tie cells). The tied inputs of an SRAM share a tie cell by up to TIE_FANOUT
# neighbours along its pin edge, within TIE_SRAM_SPAN um, so that a tie net stays in front of one stretch of pins.
# flow/sram_antenna.tcl gives each such net a diode. An output port keeps a tie cell of its own.

set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(TIE_FANOUT)
if {$fanout < 1 || $fanout > 8} {
    error "tie_share: TIE_FANOUT $fanout is outside 1 to 8"
}
set span [expr {round($::env(TIE_SRAM_SPAN) * [$block getDbUnitsPerMicron])}]

foreach {master_name port kind} {sg13g2_tiehi L_HI hi sg13g2_tielo L_LO lo} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "tie_share: no master $master_name" }
    set shared {}
    set sram {}
    set own {}
    set before 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} { continue }
        incr before
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            continue
        }
        set keep [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} { continue }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend sram [list [[$iterm getInst] getName] [[[$iterm getMTerm] getBBox] xMin] $iterm]
            } else {
                set register [[$iterm getInst] getName]
                regsub {\$.*$} $register {} register
                regsub {\\?\[[0-9]+\\?\]$} $register {} register
                lappend shared [list $register "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
            }
        }
        # A tie on an output port keeps its net and the port; its other loads move to the shared ties
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { $iterm disconnect }
        }
        if {!$keep} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set count 0
    set groups {}
    set group {}
    set last ""
    foreach entry [lsort -dictionary -index 1 $shared] {
        lassign $entry register name iterm
        if {[llength $group] == $fanout || ($register ne $last && [llength $group])} {
            lappend groups $group
            set group {}
        }
        lappend group $iterm
        set last $register
    }
    if {[llength $group]} { lappend groups $group }
    set shared_groups [llength $groups]

    # SRAM pins in order along each macro's edge, from the master's pin positions
    set group {}
    set last ""
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $sram]] {
        lassign $entry macro x iterm
        if {[llength $group] == $fanout || ($macro ne $last && [llength $group]) || ([llength $group] && $x - $first_x > $span)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} { set first_x $x }
        lappend group $iterm
        set last $macro
    }
    if {[llength $group]} { lappend groups $group }
    set sram_groups [expr {[llength $groups] - $shared_groups}]
    foreach iterm $own { lappend groups [list $iterm] }
    foreach group $groups {
        set name "tie_share_${kind}_$count"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $port] connect $net
        foreach iterm $group { $iterm connect $net }
        incr count
    }
    puts [format "Tie sharing: %d %s loads in %d cells of up to %d by register, %d SRAM pins in %d cells, %d output ports; %d %s cells before" \
        [llength $shared] $master_name $shared_groups $fanout [llength $sram] $sram_groups [llength $own] $before $master_name]
}
