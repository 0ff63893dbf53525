# Repair with global-route parasitics, before detailed routing
# Sourced by the post-global-route hook. The stock repair at this stage (SKIP_INCREMENTAL_REPAIR) is skipped since
# its setup repair has no limit, which at this size does not end. Here slew, capacitance and fanout are repaired in
# full, setup in the functional view on a share of the endpoints with a few passes each, as after the tree, and hold
# at both corners. At global route without this repair, detoured nets had slews up to 6.4 ns against the limit of
# 2.51 ns (the record Second global route).

set test_ports [get_ports {scan_en test_mode}]
proc grt_repair_report {label} {
    puts "Global route, $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout
}

estimate_parasitics -global_routing
grt_repair_report "before repair"

# Slew, capacitance and fanout
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
grt_repair_report "after slew and capacitance repair"

# Setup, functional view
set_case_analysis 0 $test_ports
global_route -start_incremental
repair_timing -setup -repair_tns $::env(GRT_SETUP_TNS_PERCENT) -max_passes $::env(GRT_SETUP_MAX_PASSES) \
    -setup_margin $::env(SETUP_REPAIR_MARGIN) -skip_last_gasp -verbose
unset_case_analysis $test_ports

# Hold at both corners, with the test ports free so that shift paths are repaired too
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
grt_repair_report "after setup and hold repair"
report_design_area

# Antennas at global route
# The base route of the record Route of the late freeze select and second closure stage left 414 nets over the
# antenna ratio after detailed routing, and the closure stage's repair of all of them at once reran the router over
# the whole die (12,194 violations in its first round, 16 left after the second repair, at tracker 3's top edge).
# Diodes placed here, on the global route with a ratio margin, are routed by the first detailed route. The database
# before the repair is kept beside the stage's result.
if {$::env(GRT_ANTENNA_ITER) ne ""} {
    write_db $::env(RESULTS_DIR)/5_1_grt_before_antennas.odb
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log]
    puts "Global route antennas: $violations nets over the ratio before the repair"
    # Within an incremental route: after repair_antennas alone the global routes were gone, and the parasitics
    # estimate that follows stopped the stage (EST-0005), with jumpers and diodes as with diodes only. The
    # incremental route reroutes the nets that the diodes and jumpers changed and keeps the others.
    global_route -start_incremental
    repair_antennas -iterations $::env(GRT_ANTENNA_ITER) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
    puts "Global route antennas: $violations nets over the ratio after the repair"
    estimate_parasitics -global_routing
    grt_repair_report "after antenna repair"
}
