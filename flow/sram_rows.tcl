# Rows in front of an SRAM's pins, shared by the scripts that place cells there
# An SRAM in R0 has its pins on its bottom edge and any other orientation on its top edge. Depth 1 is the first
# standard-cell row beyond the pin halo (MACRO_HALO_PINS), depth 2 the one after it. Returns the row's lower y in
# database units.

proc sram_row_y {macro depth} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set halo_pins [expr {round($::env(MACRO_HALO_PINS) * $dbu)}]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        return [expr {[$box yMin] - $halo_pins - $depth * $row_height}]
    }
    return [expr {[$box yMax] + $halo_pins + ($depth - 1) * $row_height}]
}
