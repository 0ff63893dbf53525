# Registers hung on a branch net of the clock tree whose clock edge is slow, moved onto a leaf net
# Run through the flow's run target with ECO_START the closure stage's routed database, ECO_SPEF its extraction
# (eco/extract.tcl) and FLOW_VARIANT closed. It writes 6_1_fill.odb of that variant, for the flow's final report and
# GDS merge.
#
# The tree builder can hang a register straight on a branch net, whose other loads are clock buffers of the next
# level; it did so for 309 registers of the closed database of the RTL of 5d44cf2. The level-7 buffers stand on
# the tree's branch points, which on that database lie along the SRAM row at the bottom edge, so some level-7 nets
# run round an SRAM: clknet_7_2__leaf_clock_port_net_core_clk_regs has 947 um of wire (0.186 pF) from its driver
# at (433, 60) um to six loads near y = 230 um. Sign-off read 214.97 ps of slew at the one register on it,
# u_context_pipe.queue_data[1263], at the typical corner against a limit of 150 ps, and under 80 ps at every other
# register (run full_rotation). A register on a branch net whose clock slew at the typical corner is over
# ECO_CLOCK_SLEW_AIM ns moves here onto the nearest leaf net (a net whose driver is a clock buffer and whose loads
# are sinks and the tree builder's dummy loads) whose buffer hangs on the register's branch net and has room for one
# more load under the fanout limit of 8; it then has as many buffers as the registers of that leaf. The other branch registers, with fast edges, stay,
# since each move makes its register's clock a buffer later. Cells do not move; both nets lose their wires and are
# routed again, then antennas are checked and repaired as in the ECO stage (eco/close.tcl).

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
source $project/eco/corners.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set aim $::env(ECO_CLOCK_SLEW_AIM)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner typ $::env(ECO_SPEF)/typ.spef

proc clock_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
# Loads of a net: input pins, without antenna diodes
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    return $loads
}
# A load whose outputs drive nothing, as the tree builder's dummy loads (clkload*)
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [net_loads [$iterm getNet]]] > 0} { return 0 }
    }
    return 1
}
proc register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets of the tree and their kind
set branch_sinks {}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
    set buffers 0
    set sinks {}
    foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[dummy_load $inst]} continue
        if {[clock_buffer $inst]} {
            incr buffers
        } elseif {[register $inst]} {
            lappend sinks $load
        }
    }
    if {$buffers == 0} {
        lappend leaves $net
    } else {
        foreach sink $sinks { lappend branch_sinks $sink }
    }
}
puts "Clock sinks: [llength $leaves] leaf nets, [llength $branch_sinks] registers on branch nets"

# Clock slew of each branch register at the typical corner, before any edit
set slow_sinks {}
set worst 0.0
foreach sink $branch_sinks {
    set pin [get_pins -quiet [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {[llength $pin] != 1} { error "clock sinks: no timing pin for [[$sink getInst] getName]" }
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {$value > $slew} { set slew $value }
    }
    if {$slew > $worst} { set worst $slew }
    if {$slew > $aim} { lappend slow_sinks [list $sink $slew] }
}
puts [format "Clock sinks: worst branch register slew %.3f ns at the typical corner, %d over %s ns" $worst \
    [llength $slow_sinks] $aim]

# Each slow register moves to the nearest leaf net of its tree with room
set touched {}
set moved 0
foreach entry $slow_sinks {
    lassign $entry sink slew
    set inst [$sink getInst]
    set from [$sink getNet]
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        if {[llength [net_loads $leaf]] >= $max_fanout} continue
        if {[[[[$leaf getFirstOutput] getInst] findITerm A] getNet] ne $from} continue
        lassign [centre [[$leaf getFirstOutput] getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock sinks: no leaf buffer on [$from getName] has room for [$inst getName]"
    }
    lassign [centre [[$from getFirstOutput] getInst]] fx fy
    set pin [[$sink getMTerm] getName]
    $sink disconnect
    $sink connect $best
    dict set touched [$from getName] $from
    dict set touched [$best getName] $best
    incr moved
    puts [format "Clock sinks: %s/%s (%.3f ns) from %s (driver %.1f um away) to %s (driver %.1f um away)" \
        [$inst getName] $pin $slew [$from getName] [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "Clock sinks: $moved moved, [dict size $touched] nets to route again"

# Incremental route of the touched nets
source $project/eco/routing_layers.tcl
global_route -start_incremental -congestion_iterations 15 -allow_congestion
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $reports/eco_congestion.rpt
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
    {*}$::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $reports/eco_antennas_$round.log]
    puts "Clock sinks antenna round $round: $violations nets over the ratio"
    if {!$violations} break
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log
global_connect

if {![design_is_routed]} {
    error "clock sinks: the design has unrouted nets"
}
write_db $results/6_1_fill.odb
file copy -force [file rootname $::env(ECO_START)].sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
