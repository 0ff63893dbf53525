# Setup at the slow corner of one routed database under the flow's global-route estimate and under sign-off's
# extraction, with the nets of the worst paths compared one by one
# Run through the flow's run target (for the routing layers and adjustments), with GRT_ODB the routed database,
# GRT_SPEF its slow-corner SPEF as sign-off builds it (maximum RC, eco/extract.tcl), and GRT_PATHS the number of
# worst endpoints to compare. The database's wires are taken off in this session only, so that the global router
# routes every net afresh; nothing is written back. The estimate is the flow's: the platform's resistances, the
# fitted capacitances times 1.12 (flow/layer_rc.tcl). GRT_RESISTANCE, if set, replaces the platform's resistances for
# the estimate: a dict of layer (or via layer) to ohm/um (ohm for a via), such as make rc-resistance fits.
# GRT_CAP_SCALE, if set, scales the estimate's capacitance of Metal2 to Metal5 once more, such as by the routed
# length over the global route's.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set ::env(ODB) $::env(GRT_ODB)
set ::env(CORNER) slow
set ::env(SPEF) ""
source $root/scripts/read_corner.tcl
set block [ord::get_db_block]
set paths $::env(GRT_PATHS)

source $root/eco/clear_wires.tcl
puts "grt_correlation: wires taken off $cleared nets in this session"
source $root/eco/routing_layers.tcl
global_route -congestion_iterations 15 -allow_congestion -verbose
if {[info exists ::env(GRT_RESISTANCE)] && $::env(GRT_RESISTANCE) ne ""} {
    set tech [ord::get_db_tech]
    foreach {layer ohm} $::env(GRT_RESISTANCE) {
        if {[$tech findLayer $layer] eq "NULL"} {
            error "grt_correlation: no layer $layer for GRT_RESISTANCE"
        }
        if {[dict exists $layer_capacitance_ff $layer]} {
            set capacitance [expr {1e-3 * $capacitance_scale * [dict get $layer_capacitance_ff $layer]}]
            set_layer_rc -layer $layer -resistance [expr {1e-3 * $ohm}] -capacitance $capacitance
        } else {
            set_layer_rc -via $layer -resistance [expr {1e-3 * $ohm}]
        }
        puts "grt_correlation: $layer resistance $ohm ohm for the estimate"
    }
}
set cap_scale [expr {[info exists ::env(GRT_CAP_SCALE)] && $::env(GRT_CAP_SCALE) ne "" ? $::env(GRT_CAP_SCALE) : 1.0}]
if {$cap_scale != 1.0} {
    set setrc [open $platform/setRC.tcl]
    set resistance {}
    foreach line [split [read $setrc] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
            dict set resistance $layer $value
        }
    }
    close $setrc
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        if {[info exists ::env(GRT_RESISTANCE)] && [dict exists $::env(GRT_RESISTANCE) $layer]} {
            dict set resistance $layer [expr {1e-3 * [dict get $::env(GRT_RESISTANCE) $layer]}]
        }
        set capacitance [expr {1e-3 * $capacitance_scale * $cap_scale * [dict get $layer_capacitance_ff $layer]}]
        set_layer_rc -layer $layer -resistance [dict get $resistance $layer] -capacitance $capacitance
    }
    puts "grt_correlation: capacitance of Metal2 to Metal5 times $cap_scale for the estimate"
}
estimate_parasitics -global_routing

# Wire capacitance (fF) of a net at the slow corner, and the wire delay and cell delay along a path
proc wire_capacitance {net} {
    return [expr {1e15 * [$net wire_capacitance [sta::cmd_scene] max]}]
}

proc path_split {path} {
    set wire 0.0
    set cell 0.0
    set previous ""
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
                set net [get_nets -of_objects $pin]
                if {[llength $net] && [get_full_name $net] ni $nets} {
                    lappend nets [get_full_name $net]
                }
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set previous $arrival
    }
    return [list $cell $wire $nets]
}

# A timing query frees the paths of the one before, so each path's properties are read before the next query.
proc view {label} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set wns [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
    puts [format "grt_correlation: %s: setup worst slack %.4f ns at %s, TNS %.4f ns" $label $wns $endpoint $tns]
    return $wns
}

set estimate [view "global-route estimate"]
set worst [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
set endpoints {}
set estimated {}
foreach path $worst {
    set endpoint [get_full_name [get_property $path endpoint]]
    lassign [path_split $path] cell wire nets
    lappend endpoints $endpoint
    dict set estimated $endpoint [list [get_property $path slack] $cell $wire $nets \
        [get_full_name [get_property $path startpoint]]]
}
set net_estimate {}
foreach endpoint $endpoints {
    foreach net [lindex [dict get $estimated $endpoint] 3] {
        if {![dict exists $net_estimate $net]} {
            dict set net_estimate $net [wire_capacitance [get_nets $net]]
        }
    }
}

read_spef $::env(GRT_SPEF)
set extracted [view "extracted ($::env(GRT_SPEF))"]
puts [format "grt_correlation: the estimate reads %.3f ns from the extraction" [expr {$estimate - $extracted}]]

puts "grt_correlation: worst endpoints under the estimate, slack, cell and wire delay (ns), estimate / extracted"
set cell_total 0.0
set wire_total 0.0
set same 0
foreach endpoint $endpoints {
    lassign [dict get $estimated $endpoint] slack cell wire nets start
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} {
        set target [get_ports $endpoint]
    }
    set path [lindex [find_timing_paths -path_delay max -to $target -group_path_count 1 -sort_by_slack] 0]
    set extracted_slack [get_property $path slack]
    set extracted_start [get_full_name [get_property $path startpoint]]
    lassign [path_split $path] extracted_cell extracted_wire extracted_nets
    # The worst path to an endpoint can start elsewhere under the other view; only the same path's delays compare.
    if {$extracted_start eq $start} {
        incr same
        set cell_total [expr {$cell_total + $cell - $extracted_cell}]
        set wire_total [expr {$wire_total + $wire - $extracted_wire}]
        set note ""
    } else {
        set note "  (worst path from $extracted_start)"
    }
    puts [format "  %-60s slack %7.3f / %7.3f  cell %6.3f / %6.3f  wire %6.3f / %6.3f%s" $endpoint $slack \
        $extracted_slack $cell $extracted_cell $wire $extracted_wire $note]
}
if {$same == 0} {
    error "grt_correlation: no endpoint has the same worst path under both views"
}
puts [format "grt_correlation: over the %d of %d endpoints whose worst path is the same under both views, the estimate\
adds %.3f ns of cell delay and %.3f ns of wire delay a path" $same [llength $endpoints] \
    [expr {$cell_total / $same}] [expr {$wire_total / $same}]]

puts "grt_correlation: nets of those paths by wire capacitance, estimate against extraction (fF)"
set rows {}
foreach net [dict keys $net_estimate] {
    set before [dict get $net_estimate $net]
    set after [wire_capacitance [get_nets $net]]
    lappend rows [list $net $before $after [expr {$before - $after}]]
}
set sum_before 0.0
set sum_after 0.0
foreach row $rows {
    set sum_before [expr {$sum_before + [lindex $row 1]}]
    set sum_after [expr {$sum_after + [lindex $row 2]}]
}
puts [format "grt_correlation: %d nets, wire capacitance %.1f fF estimated against %.1f fF extracted (ratio %.2f)" \
    [llength $rows] $sum_before $sum_after [expr {$sum_after > 0 ? $sum_before / $sum_after : 0}]]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 19] {
    puts [format "  %-60s %8.2f %8.2f" {*}[lrange $row 0 2]]
}
