# Setup and hold of a database with a built tree, at one corner, with the functional constraints
# Usage: openroad -exit scripts/corner_timing.tcl, with ODB, CORNER slow or fast, and SPEF its extracted parasitics
# (else they are estimated from placement)

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2

source $root/scripts/read_corner.tcl

puts "corner $corner"
report_wns -digits 3
report_tns -digits 1
report_wns -min -digits 3
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
