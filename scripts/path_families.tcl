# Worst setup path of each path family at the slow corner: slack, depth, cell delay against wire delay
# Usage: openroad -exit scripts/path_families.tcl, with ODB, STAGE (place, cts, grt or routed) and, for routed, SPEF
# written with sign-off's maximum RC (else the design is extracted here and scaled by 1.12).

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set stage $::env(STAGE)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_views [glob -nocomplain $root/build/flow/platform/*_slow_1p08V_125C.lib]
if {[llength $sram_views] != 2} {
    error "path_families: expected 2 slow SRAM views in build/flow/platform, found [llength $sram_views]"
}
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(ODB)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $root/constraints/func.sdc
set ::env(PLATFORM_DIR) $platform
source $root/flow/layer_rc.tcl

# Parasitics of the stage
switch $stage {
    place - cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    routed {
        if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
            read_spef $::env(SPEF)
        } else {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            adjust_rc -cc_factor 1.12 -gndc_factor 1.12
            write_spef $root/build/path_families_max.spef
            read_spef $root/build/path_families_max.spef
        }
    }
    default { error "path_families: STAGE must be place, cts, grt or routed, not $stage" }
}

puts "stage $stage"
report_wns -digits 3
report_tns -digits 1

# Families by endpoint
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set families [list \
    "S2 credit compare" [get_cells {u_burst_scheduler.s2_exceeded* u_burst_scheduler.s2_covered*}] \
    "SRAM inputs" $sram_cells \
    "slot A and B words" [get_cells {u_context_pipe.a4_base* u_context_pipe.a3_hold_word* u_context_pipe.b4_base* u_context_pipe.b3_hold_word*}] \
    "C5 room counts" [get_cells {u_context_pipe.c5_at_least* u_context_pipe.c5_hits_*}] \
    "ready-list heads" [get_cells {u_ready_lists.g_head*}] \
    "patch registers" [get_cells {u_context_pipe.g_patch*}] \
    "trackers" [get_cells {g_tracker*}] \
    "arbiter pick" [get_cells {u_event_arbiter.opa_* u_event_arbiter.header_dropped*}] \
    "all" {} \
]

# Delays along a path, from its full report
# An output pin's line carries the cell delay, an input pin's line the wire delay into it.
proc path_split {to} {
    set options [list -path_delay max -format full -fields {input_pins} -digits 3 -group_path_count 1 -sort_by_slack]
    if {[llength $to]} { lappend options -to $to }
    sta::redirect_string_begin
    report_checks {*}$options
    set text [sta::redirect_string_end]
    set cell 0.0
    set wire 0.0
    set depth 0
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            set slack $value
            break
        }
        if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell_name]} continue
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            # A port: an input's delay is the budget outside, an output's the wire to it
            if {[get_property [get_ports $pin] direction] eq "output"} { set wire [expr {$wire + $delay}] }
            continue
        }
        if {[string match RM_IHPSG13* $cell_name]} {
            if {[get_property $object direction] eq "output"} { set cell [expr {$cell + $delay}] } else { set wire [expr {$wire + $delay}] }
            continue
        }
        if {[get_property $object direction] eq "output"} {
            set cell [expr {$cell + $delay}]
            incr depth
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    if {$slack eq ""} { error "path_families: no slack in the report to [llength $to] cells" }
    return [list $slack $depth $cell $wire]
}

puts [format "%-20s %8s %6s %8s %8s %6s" family slack cells cell_ns wire_ns wire%]
foreach {name cells} $families {
    if {$name ne "all" && ![llength $cells]} { error "path_families: no cell matches the family $name" }
    lassign [path_split $cells] slack depth cell wire
    set share [expr {$cell + $wire > 0 ? 100.0 * $wire / ($cell + $wire) : 0.0}]
    puts [format "%-20s %8.3f %6d %8.3f %8.3f %5.1f%%" $name $slack $depth $cell $wire $share]
}
