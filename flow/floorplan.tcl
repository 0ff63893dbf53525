# Outline of the RTL freeze, sourced before the floorplan is initialized

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan twins, whose area the flops will have once they are replaced
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# Synthesized area
# ABC's buffers go first, as REMOVE_ABC_BUFFERS would take them out right after the outline is set, so the area
# counts only the cells that the floorplan will hold.
remove_buffers
set macro_area 0.0
set cell_area 0.0
set fifo_area 0.0
set fifo_pattern $::env(FIFO_INSTANCE_PATTERN)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [master_area $master]

    # After the floorplan a tie cell drives up to TIE_FANOUT standard-cell pins or SRAM pins, and each output port
    # has its own (flow/tie_share.tcl). The SRAM pins' count is a lower bound, since their groups end at each macro.
    if {$name in {sg13g2_tiehi sg13g2_tielo}} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
        set cells 0
        set sram_pins 0
        set own [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} { continue }
            if {[[[$iterm getInst] getMaster] isBlock]} { incr sram_pins } else { incr cells }
        }
        set fanout $::env(TIE_FANOUT)
        set area [expr {$area * max(1, $own + ($sram_pins + $fanout - 1) / $fanout + ($cells + $fanout - 1) / $fanout)}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match $fifo_pattern [$inst getName]]} {
        set fifo_area [expr {$fifo_area + $area}]
    }
}
if {$fifo_area == 0.0} {
    error "floorplan: no instance matches FIFO_INSTANCE_PATTERN $fifo_pattern"
}

# Core and die
# The outline is fixed at RTL freeze, 4:3 at 52% starting utilization, and the core keeps a margin of whole sites and
# rows for the pins on every side.
set site_width 0.48
set row_height 3.78
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Floorplan fit
# From west to east the core holds the FIFO band, the bank column with its halos, the pipeline centre, a tracker and
# the routing gap east of it.
set bank [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set tracker [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set tracker_width [expr {[$tracker getWidth] / double($dbu)}]
set tracker_height [expr {[$tracker getHeight] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set centre_width $::env(CENTRE_WIDTH)
set band_width [expr {$fifo_area / ($core_height * $::env(FIFO_BAND_DENSITY))}]
set row_needed [expr {$band_width + $bank_width + 2 * $halo + $centre_width + $tracker_width + $halo + $::env(TRACKER_EAST_GAP)}]
set column_height [expr {4 * (2 * $bank_height + $channel) + 3 * $halo}]
set east_height [expr {2 * (2 * $tracker_height + $channel + 2 * $halo) + $::env(EAST_PORT_SPAN)}]

# Kept in the database for the macro and pin scripts of later steps
odb::dbDoubleProperty_create $block floorplan_band_width $band_width
puts [format "Floorplan: macros %.0f um2, cells with scan %.0f um2, FIFOs %.0f um2" $macro_area $cell_area $fifo_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: west to east %.1f of %.1f um (band %.1f), column %.1f and east side %.1f of %.1f um high" \
    $row_needed $core_width $band_width $column_height $east_height $core_height]
if {$row_needed > $core_width} {
    error [format "floorplan: band, column, centre and tracker need %.1f um, the core is %.1f um wide" $row_needed $core_width]
}
if {$column_height > $core_height || $east_height > $core_height} {
    error [format "floorplan: the bank column needs %.1f um and the east side %.1f um, the core is %.1f um high" \
        $column_height $east_height $core_height]
}
