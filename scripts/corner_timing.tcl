# Setup and hold of a database with a built tree, at one corner, with the functional constraints
# Usage: openroad -exit scripts/corner_timing.tcl, with ODB, CORNER slow or fast, and SPEF its extracted parasitics
# (else they are estimated from placement)

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2

set corner $::env(CORNER)
switch $corner {
    slow { set stdcell sg13g2_stdcell_slow_1p08V_125C.lib; set sram_view slow_1p08V_125C.lib }
    fast { set stdcell sg13g2_stdcell_fast_1p32V_m40C.lib; set sram_view fast_1p32V_m55C.lib }
    default { error "corner_timing: CORNER must be slow or fast, not $corner" }
}
read_liberty $platform/lib/$stdcell
set sram_views [glob -nocomplain $root/build/flow/platform/*_$sram_view]
if {[llength $sram_views] != 2} {
    error "corner_timing: expected 2 SRAM views *_$sram_view in build/flow/platform, found [llength $sram_views]"
}
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

puts "corner $corner"
report_wns -digits 3
report_tns -digits 1
report_wns -min -digits 3
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
