# Hand-off SPEF and Liberty model of one corner
# Usage: openroad -exit scripts/views_corner.tcl, with ODB, CORNER (slow, typical or fast), VIEWS the hand-off folder
# and SRAM_LIBS the folder of the SRAM Liberty copies. With MODEL_SDC set, the corner's SPEF is read back and the
# timing model written; without it, the SPEF is extracted and written.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set corner $::env(CORNER)
set views $::env(VIEWS)

# Sign-off's slow and fast corners take the extraction's capacitance times 1.12 and 0.88.
switch $corner {
    slow { set stdcell slow_1p08V_125C; set sram slow_1p08V_125C; set capacitance_scale 1.12 }
    typical { set stdcell typ_1p20V_25C; set sram typ_1p20V_25C; set capacitance_scale 1.0 }
    fast { set stdcell fast_1p32V_m40C; set sram fast_1p32V_m55C; set capacitance_scale 0.88 }
    default { error "views_corner: CORNER must be slow, typical or fast, not $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
set sram_views [glob -nocomplain $::env(SRAM_LIBS)/*_$sram.lib]
if {[llength $sram_views] != 2} {
    error "views_corner: expected 2 SRAM views *_$sram.lib in $::env(SRAM_LIBS), found [llength $sram_views]"
}
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(ODB)
set spef $views/xhci_sched_$corner.spef

if {![info exists ::env(MODEL_SDC)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    write_spef $spef
    file delete xhci_sched.totCap
    if {![file exists $spef]} {
        error "views_corner: the extraction wrote no $spef"
    }
    puts "views_corner: $spef written, capacitance times $capacitance_scale"
    exit
}

# Timing model
# write_timing_model puts the clock ports' source latency into every arc, so it is set to zero, and the SDC has no
# driving cell, which would be counted into the arcs as well.
read_spef $spef
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xhci_sched_$corner -cell_name xhci_sched $views/xhci_sched_$corner.lib
puts "views_corner: $views/xhci_sched_$corner.lib written"
