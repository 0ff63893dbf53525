# One corner's views, a database with a built tree, the functional constraints and parasitics
# Sourced with root and platform set; reads ODB, CORNER (slow or fast) and SPEF (else parasitics from placement).

set corner $::env(CORNER)
switch $corner {
    slow { set stdcell sg13g2_stdcell_slow_1p08V_125C.lib; set sram_view slow_1p08V_125C.lib }
    fast { set stdcell sg13g2_stdcell_fast_1p32V_m40C.lib; set sram_view fast_1p32V_m55C.lib }
    default { error "[file tail [info script]]: CORNER must be slow or fast, not $corner" }
}
read_liberty $platform/lib/$stdcell
set sram_views [glob -nocomplain $root/build/flow/platform/*_$sram_view]
if {[llength $sram_views] != 2} {
    error "expected 2 SRAM views *_$sram_view in build/flow/platform, found [llength $sram_views]"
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
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
