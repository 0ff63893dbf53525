# Wire parasitics of the slow corner for the flow's estimates
# Sign-off times the slow corner with the extraction's capacitance times 1.12 (maximum RC), so the flow takes the
# platform's layer values with their capacitance scaled the same way, and repairs against the view that is judged.
# A script that times the fast corner sets ::capacitance_scale to 0.88 first, as sign-off's minimum RC.

set rc_file $::env(PLATFORM_DIR)/setRC.tcl
set capacitance_scale [expr {[info exists ::capacitance_scale] ? $::capacitance_scale : 1.12}]
set handle [open $rc_file]
set commands [split [read $handle] "\n"]
close $handle
set scaled 0
foreach command $commands {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $command]} continue
    set words [regexp -all -inline {\S+} $command]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $capacitance_scale}]
        incr scaled
    }
    {*}$words
}
if {$scaled < 7} {
    error "layer_rc: scaled $scaled capacitances in $rc_file, expected the five metals and two wire types"
}
puts "layer_rc: $scaled capacitances times $capacitance_scale"
