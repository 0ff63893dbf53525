# Read-back of the hand-off netlists, SDC and SPEF in OpenSTA, one corner
# Usage: sta -exit scripts/views_sta.tcl, with VIEWS the hand-off folder, CORNER slow, typical or fast, and SRAM_LIBS
# the folder of the SRAM Liberty copies. MODE=shift reads the shift-mode SDC in place of the functional one, and
# NETLIST=power links the netlist with supply connections instead.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

switch $corner {
    slow { set stdcell slow_1p08V_125C; set sram slow_1p08V_125C }
    typical { set stdcell typ_1p20V_25C; set sram typ_1p20V_25C }
    fast { set stdcell fast_1p32V_m40C; set sram fast_1p32V_m55C }
    default { error "views_sta: CORNER must be slow, typical or fast, not $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
foreach view [glob $::env(SRAM_LIBS)/*_$sram.lib] {
    read_liberty $view
}

# Netlist with supply connections
# It must link, hold every instance of the other netlist and more (fill, decaps, diodes), and bring out the supplies.
if {[info exists ::env(NETLIST)] && $::env(NETLIST) eq "power"} {
    read_verilog $views/xhci_sched_power.v
    link_design xhci_sched
    set power_instances [llength [get_cells *]]
    set handle [open $views/xhci_sched_power.v]
    set text [read $handle]
    close $handle
    foreach supply {VDD VSS} {
        if {[get_ports -quiet $supply] eq ""} { fail "the netlist with supplies has no port $supply" }
        set connected [expr {[regexp -all "\\.$supply\\($supply\\)" $text] + [regexp -all "\\.\\\\$supply! \\($supply\\)" $text]}]
        if {$connected != $power_instances} {
            fail "$connected of $power_instances instances have $supply on net $supply"
        }
    }
    puts "views_sta: netlist with supplies links, $power_instances instances"
    if {$failures} { exit 1 }
    exit
}

read_verilog $views/xhci_sched.v
link_design xhci_sched
puts "views_sta: netlist links, [llength [get_cells *]] instances"

# The SDC reads alone: a command it cannot run, or a file it would source, stops here.
set sdc xhci_sched_$mode.sdc
if {[catch {read_sdc $views/$sdc} message]} {
    fail "$sdc: $message"
    exit 1
}
foreach clock {core_clk link_clk} {
    if {[get_clocks -quiet $clock] eq ""} { fail "$sdc creates no clock $clock" }
}
set_propagated_clock [all_clocks]

# Every net is annotated from the corner's SPEF.
if {[catch {read_spef $views/xhci_sched_$corner.spef} message]} {
    fail "xhci_sched_$corner.spef: $message"
    exit 1
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "report_parasitic_annotation printed no count of unannotated drivers"
} elseif {$unannotated > 0} {
    fail "$unannotated drivers have no parasitics from xhci_sched_$corner.spef"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation printed no count of partially annotated drivers"
} elseif {$partial > 0} {
    fail "$partial drivers are only partly annotated from xhci_sched_$corner.spef"
}

# Nothing unconstrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set checks [sta::redirect_string_end]
if {[string trim $checks] ne ""} {
    fail "check_setup reports:\n$checks"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$failures} {
    puts "views_sta: $failures misses with $sdc at the $corner corner"
    exit 1
}
puts "views_sta: netlist, $sdc and SPEF read back at the $corner corner"
