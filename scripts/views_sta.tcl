# Read-back of the hand-off netlists, SDC and SPEF in OpenSTA, one corner
# Usage: sta -exit scripts/views_sta.tcl, with VIEWS the hand-off folder, CORNER slow, typical or fast, and SRAM_LIBS
# the folder of the SRAM Liberty copies. MODE=shift reads the shift-mode SDC in place of the functional one,
# CONSTRAINTS=committed reads the project's own constraints of that mode in its place, for a comparison of the
# timing, COMPARE names the log of such a run to compare with, and NETLIST=power links the netlist with supply
# connections instead.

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
set sdc_path $views/$sdc
if {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) eq "committed"} {
    set sdc constraints/$mode.sdc
    set sdc_path [file normalize [file join [file dirname [info script]] .. $sdc]]
    set ::clock_tree_built 1
}
set handle [open $sdc_path]
set sdc_text [read $handle]
close $handle
if {![info exists ::env(CONSTRAINTS)] && [regexp -line {^\s*source\s+(\S+)} $sdc_text -> sourced]} {
    fail "$sdc sources $sourced, a file outside the hand-off"
}
if {[catch {read_sdc $sdc_path} message]} {
    fail "$sdc: $message"
    exit 1
}
foreach clock {core_clk link_clk} {
    if {[get_clocks -quiet $clock] eq ""} { fail "$sdc creates no clock $clock" }
}
set_propagated_clock [all_clocks]

# Every net with a load is annotated from the corner's SPEF. A driver whose net has no load, such as an input that
# the block does not read or an SRAM output left open, has no parasitics to annotate.
if {[catch {read_spef $views/xhci_sched_$corner.spef} message]} {
    fail "xhci_sched_$corner.spef: $message"
    exit 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    fail "report_parasitic_annotation printed no counts"
} else {
    set loaded {}
    foreach name $listed {
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        }
        if {$net eq ""} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    puts "views_sta: $count drivers unannotated, [llength $loaded] of them with a load; $partial partly annotated"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers have no parasitics from xhci_sched_$corner.spef, such as [lindex $loaded 0]"
    }
    if {$partial > 0} {
        fail "$partial drivers are only partly annotated from xhci_sched_$corner.spef"
    }
}

# Nothing unconstrained
# The first stages of the reset synchronizers are bounded by the set_max_delay from the reset pins, which carry no
# input delay, so check_setup lists them as unconstrained endpoints. They are allowed, and any other endpoint fails.
proc loads_through_buffers {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[loads_through_buffers [get_nets -of_objects $output]]
        } else {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}
set reset_stages {}
foreach reset {core_rst_n link_rst_n} {
    lappend reset_stages {*}[loads_through_buffers [get_nets $reset]]
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set checks [sta::redirect_string_end]
set unexpected {}
foreach line [split $checks "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    if {[lsearch -exact $reset_stages $line] >= 0} continue
    lappend unexpected $line
}
if {[llength $unexpected]} {
    fail "check_setup reports:\n[join $unexpected "\n"]"
}

# The same figures from the hand-off SDC and from the committed constraints show that the file says the same. The
# committed constraints choose their reference registers afresh, and a register beside the first choice moves the
# port budgets by picoseconds, so the totals may differ by up to 1%.
set figures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "timing %s %s: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns, TNS %.1f ns" $mode $corner {*}$figures]
if {[info exists ::env(COMPARE)]} {
    set handle [open $::env(COMPARE)]
    set other [read $handle]
    close $handle
    set pattern "timing $mode $corner: setup WNS (\\S+) ns, TNS (\\S+) ns; hold WNS (\\S+) ns, TNS (\\S+) ns"
    if {![regexp $pattern $other -> setup_wns setup_tns hold_wns hold_tns]} {
        fail "$::env(COMPARE) gives no timing of $mode at the $corner corner"
    } else {
        foreach name {setup_wns hold_wns} value [list [lindex $figures 0] [lindex $figures 2]] {
            if {abs($value - [set $name]) > 0.005} { fail "$name is $value ns here and [set $name] ns with the other constraints" }
        }
        foreach name {setup_tns hold_tns} value [list [lindex $figures 1] [lindex $figures 3]] {
            if {abs($value - [set $name]) > 0.01 * abs([set $name]) + 0.05} {
                fail "$name is $value ns here and [set $name] ns with the other constraints"
            }
        }
    }
}

if {$failures} {
    puts "views_sta: $failures misses with $sdc at the $corner corner"
    exit 1
}
puts "views_sta: netlist, $sdc and SPEF read back at the $corner corner"
