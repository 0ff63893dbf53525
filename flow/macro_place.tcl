# Context banks and burst trackers, found by master name and placed in facing pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set halo_pins $::env(MACRO_HALO_PINS)
set channel $::env(MACRO_CHANNEL)

# Macros of one master, in the order of the first index in their instance names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            error "macro_place: no index in [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc height_of {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width_of {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Places on the site and row grid, which is also on the manufacturing grid
proc place_on_grid {inst x_sites y_rows orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$x_sites * 0.48}]
    set y [expr {$y_rows * 3.78}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# Whole rows that a height and its spacing take
proc rows_for {height} {
    return [expr {int(ceil($height / 3.78 - 1e-6))}]
}

set banks [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set trackers [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $banks] != 8 || [llength $trackers] != 4} {
    error "macro_place: found [llength $banks] banks and [llength $trackers] trackers, expected 8 and 4"
}

# Bank column
# Four pairs from north to south, just east of the FIFO band, back to back one halo apart. The upper bank of a pair
# keeps R0 with its pins on its bottom edge, and the lower bank is mirrored (MX), so both face the channel between
# them. Heights are taken in whole rows, so the channel and the gap come out slightly over their planned sizes.
set bank_height [height_of [lindex $banks 0]]
set bank_width [width_of [lindex $banks 0]]
set channel_rows [rows_for [expr {$bank_height + $channel}]]
set gap_rows [rows_for [expr {$bank_height + $halo}]]
set pair_rows [expr {$channel_rows + $gap_rows}]
set column_rows [expr {3 * $pair_rows + $channel_rows + [rows_for $bank_height]}]
set band_width [[odb::dbDoubleProperty_find $block floorplan_band_width] getValue]
set column_x [expr {int(ceil(($core_lx + $band_width + $halo) / 0.48))}]
set column_bottom [expr {int(round(($core_ly + $core_uy) / 2 / 3.78 - $column_rows / 2.0))}]
for {set pair 0} {$pair < 4} {incr pair} {
    set lower_row [expr {$column_bottom + (3 - $pair) * $pair_rows}]
    place_on_grid [lindex $banks [expr {2 * $pair}]] $column_x [expr {$lower_row + $channel_rows}] R0
    place_on_grid [lindex $banks [expr {2 * $pair + 1}]] $column_x $lower_row MX
}

# Tracker pairs
# Trackers 0 over 1 in the north-east corner and 3 over 2 in the south-east, each pair facing its own channel. No
# vertical layer crosses an SRAM, so each channel is left open at both ends: TRACKER_EAST_GAP um stay free between
# the trackers and the east edge of the core.
set tracker_height [height_of [lindex $trackers 0]]
set tracker_width [width_of [lindex $trackers 0]]
set tracker_x [expr {int(floor(($core_ux - $halo - $::env(TRACKER_EAST_GAP) - $tracker_width) / 0.48))}]
set channel_rows [rows_for [expr {$tracker_height + $channel}]]
set north_lower [expr {int(floor(($core_uy - $halo_pins) / 3.78)) - $channel_rows - [rows_for $tracker_height]}]
place_on_grid [lindex $trackers 0] $tracker_x [expr {$north_lower + $channel_rows}] R0
place_on_grid [lindex $trackers 1] $tracker_x $north_lower MX
set south_lower [expr {int(ceil(($core_ly + $halo_pins) / 3.78))}]
place_on_grid [lindex $trackers 3] $tracker_x [expr {$south_lower + $channel_rows}] R0
place_on_grid [lindex $trackers 2] $tracker_x $south_lower MX

# Tracker channels
# The placer filled the south tracker channel with ready-list logic, and global routing overflowed at both of its
# mouths (the record Fourth route). A soft blockage keeps global placement out of each tracker channel between its
# pin halos. Detailed placement and the resizer may still use it, so the read-capture rows in front of the pins fill
# as before.
foreach {upper lower} [list [lindex $trackers 0] [lindex $trackers 1] [lindex $trackers 3] [lindex $trackers 2]] {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set blockage [odb::dbBlockage_create $block [$upper_box xMin] [expr {[$lower_box yMax] + round($halo_pins * $dbu)}] \
        [$upper_box xMax] [expr {[$upper_box yMin] - round($halo_pins * $dbu)}]]
    $blockage setSoft
    puts [format "Tracker channel: soft blockage %.2f to %.2f um high" \
        [expr {([$lower_box yMax] / double($dbu)) + $halo_pins}] [expr {([$upper_box yMin] / double($dbu)) - $halo_pins}]]
}
