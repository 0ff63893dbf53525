# Reroute of the signal nets that an ECO's last detailed route left in violation at a macro's edge
# Run through the flow's run target with ECO_START the routed database and ECO_DRC_REPORT its router report. It
# writes 6_1_fill.odb of the same variant, for the flow's final report and GDS merge.
#
# The closure stage's antenna reroute ended on Metal4 and Via4 shorts between signal wires and the SRAM's Metal4
# supply pins along the top edge of tracker 3, which faces the core, after 20 rounds. Those nets run over the SRAM on
# Metal5 to pass round its east end, and the router dropped their vias to Metal4 inside the SRAM's outline. With only
# the band of the violations blocked, it dropped them just below the band. Here each macro that holds such violations
# is blocked on their layer and the cut above over its whole outline (its signal pins are on Metal2), the nets lose
# their wires, and the router takes their vias outside. The blockages come out before the database is written.

set project [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Violations of the start
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set nets {}
set bands {}
set handle [open $::env(ECO_DRC_REPORT)]
set lines [split [read $handle] "\n"]
close $handle
set sources ""
foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        continue
    }
    set signal {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL"} {
            error "reroute: net [string range $source 4 end] of the report is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} { lappend signal $net }
    }
    foreach net $signal {
        dict set nets [$net getName] $net
    }
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x2 * $dbu < [$box xMin] || $x1 * $dbu > [$box xMax] || $y2 * $dbu < [$box yMin] - $dbu
            || $y1 * $dbu > [$box yMax] + $dbu} continue
        dict set bands [list [$macro getName] $layer] 1
    }
}
puts "Reroute: [dict size $nets] signal nets in violation, on [dict size $bands] macro layers"
if {![dict size $nets]} {
    error "reroute: the report $::env(ECO_DRC_REPORT) names no signal net"
}

# Blockages over each macro's outline, on the violation's layer and the cut above
set obstructions {}
dict for {key found} $bands {
    lassign $key name layer_name
    set box [[$block findInst $name] getBBox]
    set low [$box yMin]
    set high [$box yMax]
    set layer [$tech findLayer $layer_name]
    set layers [list $layer]
    if {[$layer getType] eq "ROUTING"} {
        set above [$layer getUpperLayer]
        if {$above ne "NULL"} { lappend layers $above }
    }
    foreach blocked $layers {
        lappend obstructions [odb::dbObstruction_create $block $blocked [$box xMin] $low [$box xMax] $high]
        puts [format "Reroute: %s blocked over %s from y %.3f to %.3f um" [$blocked getName] $name \
            [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
}

# Incremental route of the nets
source $project/eco/routing_layers.tcl
global_route -start_incremental -congestion_iterations 15 -allow_congestion
dict for {name net} $nets {
    puts "Reroute: $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $reports/reroute_congestion.rpt
detailed_route -output_drc $reports/reroute_drc.rpt -output_maze $results/reroute_maze.log {*}$::env(DETAILED_ROUTE_ARGS)
set violations [check_antennas -report_file $reports/reroute_antennas.log]
puts "Reroute: $violations nets over the antenna ratio"

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
    error "reroute: the design has unrouted nets"
}
write_db $results/6_1_fill.odb
file copy -force $results/6_final.sdc $results/6_1_fill.sdc
