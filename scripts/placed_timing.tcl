# Slow-corner setup timing of the placed database with the functional constraints

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [glob build/flow/platform/*_slow_1p08V_125C.lib] {
    read_liberty $view
}
read_db $results/3_place.odb
read_sdc constraints/func.sdc
set ::env(PLATFORM_DIR) $platform
source flow/layer_rc.tcl
estimate_parasitics -placement

report_wns -digits 2
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 2 -format end
report_checks -path_delay max -digits 2 -fields {fanout}
