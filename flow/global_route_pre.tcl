# Before global routing: capacity for the route, then antenna diodes at the SRAM boundary
# No vertical layer crosses an SRAM, so every net into a bank or tracker channel must enter at the channel's open
# end. With the placement's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the router still had 15,000 of
# overflow after 15 rounds, and with 0.45, 0.35 and 0.1 it had 5,700 after 20, at the east mouths of the bank
# channels and across the south-east tracker pair. This stage alone takes the lower adjustments below, so the
# placement, which reads its own, does not change.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUSTMENT_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)

# The flow ends global routing with incremental calls that have no -allow_congestion and stop on the overflow
# that GLOBAL_ROUTE_ARGS allows, so each of them gets the flag too. An incremental route takes the flag from its
# start: with it only at the end, the second incremental route of the repair stopped with GRT-0232.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {("-start_incremental" in $args || "-end_incremental" in $args) && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [uplevel 1 [list ::global_route_stock {*}$args]]
    }
}

# Clock nets at default width and spacing
# The tree builder gives its nets a double-spacing rule. While overflow remains, the global router drops those rules
# one net for each further 20 rounds, which does not end at this size, so they are taken off before it starts.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "Clock nets: non-default rule taken off $rules nets"

source $::env(SRAM_ROUTE_BLOCK_TCL)
source $::env(SRAM_ANTENNA_TCL)
