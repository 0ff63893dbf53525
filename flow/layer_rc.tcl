# Wire parasitics of the slow corner for the flow's estimates
# Sign-off times the slow corner with the extraction's capacitance times 1.12 (maximum RC), so the flow scales its
# capacitances the same way, and repairs against the view that is judged. A script that times the fast corner sets
# ::capacitance_scale to 0.88 first, as sign-off's minimum RC.
# Resistances are the platform's (setRC.tcl). Capacitances of Metal2 to Metal5 and of the placement estimate's wire
# are those fitted to the extraction of a routed database (flow/layer_cap.tcl, make rc-calibrate): the platform gives
# Metal5 0.086 fF/um where the extraction of the closed database of bff5d94 reads 0.198 to 0.202 fF/um, so long nets,
# which the router puts on Metal5, were timed at about half their capacitance at placement and global route, and
# setup read -0.26 ns at global route against -0.74 ns extracted after detailed routing on that build.

set rc_file $::env(PLATFORM_DIR)/setRC.tcl
set capacitance_scale [expr {[info exists ::capacitance_scale] ? $::capacitance_scale : 1.12}]
source [file join [file dirname [info script]] layer_cap.tcl]
set handle [open $rc_file]
set commands [split [read $handle] "\n"]
close $handle
set scaled 0
set fitted 0
foreach command $commands {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $command]} continue
    set words [regexp -all -inline {\S+} $command]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
        set capacitance [lindex $words [expr {$index + 1}]]
        set layer [lindex $words [expr {[lsearch -exact $words -layer] + 1}]]
        set kind [expr {[lsearch -exact $words -clock] >= 0 ? "clock" : "signal"}]
        if {[lindex $words 0] eq "set_layer_rc" && [dict exists $layer_capacitance_ff $layer]} {
            # fF/um to the platform's pF/um
            set capacitance [expr {1e-3 * [dict get $layer_capacitance_ff $layer]}]
            incr fitted
        } elseif {[lindex $words 0] eq "set_wire_rc"} {
            set capacitance [expr {1e-3 * [dict get $wire_capacitance_ff $kind]}]
            incr fitted
        }
        lset words [expr {$index + 1}] [expr {$capacitance * $capacitance_scale}]
        incr scaled
    }
    {*}$words
}
if {$scaled < 7 || $fitted != 6} {
    error "layer_rc: scaled $scaled capacitances in $rc_file with $fitted fitted ones, expected the five metals and two wire types, six of them fitted"
}
puts "layer_rc: $scaled capacitances times $capacitance_scale, $fitted of them fitted to the extraction"
