# Timing repair after the clock tree, with the port budgets taken against the built tree

source $::env(SRAM_CLOCK_TCL)

# Constraints against the built tree
# SDC_FILE is no longer set at this stage, so the path comes in FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup
# Setup is repaired in the functional mode, with scan_en and test_mode held low as the functional constraints of
# sign-off hold them. Free, they put every scan enable pin on a 7.8 ns path that only ever shifts at 40 ns. The
# worst paths are the RTL's own and no sizing closes them, so each endpoint gets a few passes and the repair works
# on a share of the violating endpoints.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
report_tns
repair_timing -setup -repair_tns $::env(CTS_SETUP_TNS_PERCENT) -max_passes $::env(CTS_SETUP_MAX_PASSES) \
    -setup_margin $::env(SETUP_REPAIR_MARGIN) -skip_last_gasp -verbose
report_worst_slack -max
report_tns

# Rebuffer chains
# The resizer can string rebuffers along a side path and then fail on it. A run of more than four in series is
# taken out again, by name, since remove_buffers without names strips every buffer, the clock tree included.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set driver_is_rebuffer 0
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set driver_is_rebuffer 1 }
    }
    if {$driver_is_rebuffer} continue
    set chain [list $inst]
    while {1} {
        set output [[[lindex $chain end] findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} break
        lappend chain [[lindex $loads 0] getInst]
    }
    if {[llength $chain] > 4} {
        lappend chained {*}[lmap buffer $chain { $buffer getName }]
    }
}
puts "Rebuffer chains: [llength $chained] buffers in runs of more than four"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
}

# Hold at both corners, SRAM data and mask inputs included
# The test ports are free again, so that shift paths get hold repair too.
unset_case_analysis $test_ports
estimate_parasitics -placement
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
puts "SRAM inputs before hold repair:"
report_checks -path_delay min -to $sram_inputs -format end -group_path_count 5
set before [llength [get_cells -filter "ref_name =~ sg13g2_dlygate*"]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set after [llength [get_cells -filter "ref_name =~ sg13g2_dlygate*"]]
puts "Hold repair: [expr {$after - $before}] delay cells added"
report_checks -path_delay min -to $sram_inputs -format end -group_path_count 5

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
