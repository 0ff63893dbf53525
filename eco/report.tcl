# Setup, hold, slew and capacitance of a routed database in one mode, at sign-off's three corners
# Reads ODB, MODE (func or shift, whose SDC is read with CORE_PERIOD as set) and SPEF_DIR from eco/extract.tcl.

set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
source $project/eco/corners.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $project/constraints/$::env(MODE).sdc
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

set periods [lmap clock [all_clocks] { format "%s %s ns" [get_name $clock] [get_property $clock period] }]
puts "mode $::env(MODE), [join $periods {, }], $::env(ODB)"
foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    foreach {check delay} {setup max hold min} {
        set failing [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 \
                         -endpoint_path_count 1]
        set worst [expr {1e9 * [sta::worst_slack_scene $scene $delay]}]
        set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $delay]}]
        puts [format "%-5s %-6s worst %8.3f ns  total %10.3f ns  %5d endpoints" $corner $check $worst $total [llength $failing]]
    }
}

# Endpoints within 0.3 ns of the period
set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0.3 -group_path_count 100000 -endpoint_path_count 1]
puts "slow setup endpoints below 0.3 ns: [llength $paths]"

foreach corner {slow typ fast} {
    puts "$corner hold, worst endpoints:"
    report_checks -path_delay min -scenes $corner -group_path_count 15 -endpoint_path_count 1 -format end -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
