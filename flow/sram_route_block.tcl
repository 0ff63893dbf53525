# Metal4 routing obstruction over each tracker SRAM, before global routing
# The trackers' SRAM abstract obstructs Metal4 in strips with open tracks between them, so the global router counts
# Metal4 capacity across the macro and gives nets from the core to the channel behind it a vertical crossing. Where
# the crossing falls among the supply strips in the middle of the SRAM, under the Metal5 supply strap along its
# edge, the detailed router has no legal track and leaves a short: tracker 3's top edge at x 1,687 to 1,697 um held
# the Metal4 shorts to VDD or VSS of three builds (a tie net, a hold buffer's net and a tracker net). With Metal4
# obstructed over the whole SRAM, such nets go round its ends, as the bank and tracker channels are planned.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal4]
if {$layer eq "NULL"} { error "sram_route_block: no layer Metal4" }
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_burst_tracker.u_command_ram [$inst getName]]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
}
if {$blocked != 4} { error "sram_route_block: $blocked tracker SRAMs found, expected 4" }
puts "SRAM route blocks: Metal4 obstructed over $blocked tracker SRAMs"
