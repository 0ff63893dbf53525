# One corner's views, a database with a built tree, the functional constraints and parasitics
# Sourced with root and platform set; reads ODB, CORNER (slow, typ or fast) and SPEF, a file or 'extract' (else
# parasitics from placement). The SDC takes the core period from CORE_PERIOD, 7.8 ns when it is unset.

set corner $::env(CORNER)
switch $corner {
    slow { set stdcell sg13g2_stdcell_slow_1p08V_125C.lib; set sram_view slow_1p08V_125C.lib }
    typ { set stdcell sg13g2_stdcell_typ_1p20V_25C.lib; set sram_view typ_1p20V_25C.lib }
    fast { set stdcell sg13g2_stdcell_fast_1p32V_m40C.lib; set sram_view fast_1p32V_m55C.lib }
    default { error "[file tail [info script]]: CORNER must be slow, typ or fast, not $corner" }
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
set ::env(PLATFORM_DIR) $platform
set ::capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
source $root/flow/layer_rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) eq "extract"} {
    # Sign-off's view of the corner: the nominal extraction with its capacitance scaled, maximum RC at the slow
    # corner, nominal at the typical one and minimum at the fast one. The file is named after the database's folder,
    # so that two revisions' extractions stand side by side.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -cc_factor $::capacitance_scale -gndc_factor $::capacitance_scale
    set spef_file [file join $root build [file tail [file dirname [file normalize $::env(ODB)]]]_[file rootname [file tail $::env(ODB)]]_$corner.spef]
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted, capacitance times $::capacitance_scale"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
