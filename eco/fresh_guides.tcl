# Guides of a fresh global route of a routed database, for the ECO stage's incremental route (eco/close.tcl)
# Run through the flow's run target, with ECO_START the routed database and ECO_GUIDES the file to write. Every
# signal and clock net loses its wires in this session only, since the global router leaves alone any net that has
# wires; nothing is written back to a database. The route has the ECO stage's layers and adjustments. Each line of
# the file is a Tcl list: net, layer, via layer, the box in database units, and whether the guide reaches a pin.

set project [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(ECO_START)
set block [ord::get_db_block]

source $project/eco/clear_wires.tcl
puts "ECO guides: wires taken off $cleared nets in this session"

source $project/eco/routing_layers.tcl
global_route -congestion_iterations 15 -allow_congestion -verbose

set handle [open $::env(ECO_GUIDES) w]
set nets 0
set guides 0
foreach net [$block getNets] {
    set net_guides [$net getGuides]
    if {![llength $net_guides]} continue
    incr nets
    foreach guide $net_guides {
        set box [$guide getBox]
        puts $handle [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
        incr guides
    }
}
close $handle
puts "ECO guides: $guides guides of $nets nets written to $::env(ECO_GUIDES)"
