# Read-back of the hand-off netlists, SDC and SPEF in OpenSTA
# Usage: sta -exit scripts/views_sta.tcl, with VIEWS the hand-off folder, SRAM_LIBS the folder of the SRAM Liberty
# copies, and CHECK one of:
#   spef    with CORNER: every loaded net of the netlist is annotated from that corner's SPEF
#   sdc     with MODE: the mode's SDC reads alone and times the netlist at all three corners; CONSTRAINTS=committed
#           reads the project's own constraints of that mode instead, and COMPARE names the log of such a run
#   power   the netlist with supply connections links, with VDD and VSS on every instance

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set views $::env(VIEWS)
set check $::env(CHECK)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {what} {
    if {$::failures} {
        puts "views_sta: $::failures misses in $what"
        exit 1
    }
    puts "views_sta: $what reads back"
    exit
}

set corners {slow typical fast}
set views_of {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_corner_libraries {corner {scene ""}} {
    lassign [dict get $::views_of $corner] stdcell sram
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$option $::platform/lib/sg13g2_stdcell_$stdcell.lib
    foreach view [glob $::env(SRAM_LIBS)/*_$sram.lib] {
        read_liberty {*}$option $view
    }
}

# Netlist with supply connections
# It must link and have VDD and VSS on every instance, fill, decaps and diodes included.
if {$check eq "power"} {
    read_corner_libraries slow
    read_verilog $views/xhci_sched_power.v
    link_design xhci_sched
    set instances [llength [get_cells *]]
    set handle [open $views/xhci_sched_power.v]
    set text [read $handle]
    close $handle
    foreach supply {VDD VSS} {
        if {[get_ports -quiet $supply] eq ""} { fail "the netlist with supplies has no port $supply" }
        set connected [expr {[regexp -all "\\.$supply\\($supply\\)" $text] + [regexp -all "\\.\\\\$supply! \\($supply\\)" $text]}]
        if {$connected != $instances} {
            fail "$connected of $instances instances have $supply on net $supply"
        }
    }
    puts "views_sta: the netlist with supplies has $instances instances"
    finish "the netlist with supplies"
}

# SPEF of one corner
# Every net with a load is annotated. A driver whose net has no load, such as an input that the block does not read
# or an SRAM output left open, has no parasitics to annotate.
if {$check eq "spef"} {
    set corner $::env(CORNER)
    read_corner_libraries $corner
    read_verilog $views/xhci_sched.v
    link_design xhci_sched
    if {[catch {read_spef $views/xhci_sched_$corner.spef} message]} {
        fail "xhci_sched_$corner.spef: $message"
        finish "xhci_sched_$corner.spef"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
        fail "report_parasitic_annotation printed no counts"
        finish "xhci_sched_$corner.spef"
    }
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
    puts "views_sta: $corner, [llength [get_cells *]] instances, $count drivers unannotated, [llength $loaded] of them with a load, $partial partly annotated"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers have no parasitics from xhci_sched_$corner.spef, such as [lindex $loaded 0]"
    }
    if {$partial > 0} {
        fail "$partial drivers are only partly annotated from xhci_sched_$corner.spef"
    }
    finish "xhci_sched_$corner.spef"
}

if {$check ne "sdc"} {
    error "views_sta: CHECK must be spef, sdc or power, not $check"
}

# SDC of one mode at all three corners
# The port budgets are set against the register whose clock arrives nearest the mean at every corner, so the hand-off
# SDC is written, and the committed constraints are read for the comparison, with all three corners loaded.
set mode $::env(MODE)
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner $corner
}
read_verilog $views/xhci_sched.v
link_design xhci_sched
foreach corner $corners {
    read_spef -corner $corner $views/xhci_sched_$corner.spef
}

set sdc xhci_sched_$mode.sdc
set sdc_path $views/$sdc
set committed [expr {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) eq "committed"}]
if {$committed} {
    set sdc constraints/$mode.sdc
    set sdc_path [file normalize [file join [file dirname [info script]] .. $sdc]]
    set ::clock_tree_built 1
}
set handle [open $sdc_path]
set sdc_text [read $handle]
close $handle
if {!$committed && [regexp -line {^\s*source\s+(\S+)} $sdc_text -> sourced]} {
    fail "$sdc sources $sourced, a file outside the hand-off"
}
if {[catch {read_sdc $sdc_path} message]} {
    fail "$sdc: $message"
    finish $sdc
}
foreach clock {core_clk link_clk} {
    if {[get_clocks -quiet $clock] eq ""} { fail "$sdc creates no clock $clock" }
}
set_propagated_clock [all_clocks]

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

# Timing at each corner
# The same figures from the hand-off SDC and from the committed constraints show that the file says the same. The
# committed constraints choose their reference registers afresh in this session, and a register whose clock arrives
# within picoseconds of the first choice may win here, so the figures may differ by a few picoseconds.
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts [format "timing %s %s: setup WNS %.4f ns, TNS %.4f ns; hold WNS %.4f ns, TNS %.4f ns" $mode $corner {*}$figures]
    dict set measured $corner $figures
}
if {[info exists ::env(COMPARE)]} {
    set handle [open $::env(COMPARE)]
    set other [read $handle]
    close $handle
    foreach corner $corners {
        set pattern "timing $mode $corner: setup WNS (\\S+) ns, TNS (\\S+) ns; hold WNS (\\S+) ns, TNS (\\S+) ns"
        if {![regexp $pattern $other -> setup_wns setup_tns hold_wns hold_tns]} {
            fail "$::env(COMPARE) gives no timing of $mode at the $corner corner"
            continue
        }
        lassign [dict get $measured $corner] here_setup_wns here_setup_tns here_hold_wns here_hold_tns
        foreach name {setup_wns setup_tns hold_wns hold_tns} {
            set here [set here_$name]
            set there [set $name]
            if {abs($here - $there) > 0.005 + 0.005 * abs($there)} {
                fail "$corner $name is [format %.4f $here] ns here and $there ns with the committed constraints"
            }
        }
    }
}
finish $sdc
