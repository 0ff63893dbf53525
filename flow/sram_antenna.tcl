# Antenna diodes at the SRAM boundary, before global routing
# The SRAM abstracts carry no antenna values, so a long net into an SRAM input, or out of A_DOUT into a gate, can
# break the rule in the GDS while check_antennas passes. Each SRAM input gets a diode in the row in front of its
# pin, and each gate that an SRAM drives gets one beside it. A tie net gets one diode in front of the middle of its
# pins, because the kit's deck made stricter (make antenna-strict) does not count the tie cell's own diffusion. Two
# gates inside a bank SRAM on tie nets without a diode read a metal ratio of 222 there.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "sram_antenna: no master sg13g2_antennanp"
}
source [file join [file dirname [info script]] sram_rows.tcl]

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { return 1 }
    }
    return 0
}

proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
        "sram_antenna_[$net getId]_[incr ::sram_antenna_count]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set ::sram_antenna_count 0
set tied_pins [dict create]
set inputs 0
set loads 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set row_y [sram_row_y $macro 1]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {[$iterm isInputSignal]} {
            if {[tied $net]} {
                dict lappend tied_pins [$net getName] [list $pin_x $row_y]
                continue
            }
            add_diode $net $pin_x $row_y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
                incr loads
            }
        }
    }
}

# Tie nets
set tied_nets 0
dict for {name pins} $tied_pins {
    set sum 0
    foreach pin $pins {
        lassign $pin pin_x row_y
        incr sum $pin_x
    }
    add_diode [$block findNet $name] [expr {$sum / [llength $pins]}] $row_y
    incr tied_nets
}
if {$inputs == 0 || $tied_nets == 0} {
    error "sram_antenna: no SRAM input found"
}
puts "SRAM antennas: $inputs diodes at SRAM inputs, $tied_nets on tie nets of SRAM inputs, $loads at gates that the SRAMs drive"

global_connect
detailed_placement
check_placement -verbose
