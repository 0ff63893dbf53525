# Port-pause netlist patch on the 7.5 ns revision's routed database
# PAUSE_START is that database, PAUSE_CHAINS its scan chain listing and PAUSE_OUT the folder for the patched
# database (6_final.odb), its chain listing and the base fill that the closure stage names again. The cells are found
# by register name and added by hand: the PORT_PAUSE flops, their write decode, the read select into reg_rdata[3:0],
# and one mask gate at the input of each S0 eligible and droppable register of the scheduler. Only the new cells are placed; the
# nets on them lose their wires, so that the closure stage estimates and routes them again.

set out $::env(PAUSE_OUT)
file mkdir $out
read_db $::env(PAUSE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The database keeps the netlist's escaped bus brackets in names, so names here are written plain and escaped.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} { error "pause patch: no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "pause patch: $name/$pin is not connected" }
    return $net
}

set added {}
proc add_cell {master name connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} { error "pause patch: could not add $name ($master)" }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
    if {$net eq "NULL"} { error "pause patch: could not add net $name" }
    return $net
}

# Fill
# The fill comes out so that the new cells find room. Its list goes to the closure stage, which fills the gaps again
# and gives each fill cell that stands where one of the start's stood its name back.
set handle [open $out/start_fill.txt w]
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    incr fill
}
close $handle
puts "pause patch: $fill fill cells taken out"

# Register block nets
set registers u_reg_block
for {set bit 0} {$bit < 10} {incr bit} {
    set address($bit) [pin_net "$registers.access_address\[$bit\]\$_DFF_P_" Q]
}
set pending [pin_net "$registers.access_pending\$_DFF_PN0_" Q]
set write [pin_net "$registers.access_write\$_DFF_P_" Q]

# Address decode of 0x068 (word address 0x01A)
set upper [new_net pause_address_upper]
set lower [new_net pause_address_lower]
set ones [new_net pause_address_ones]
set hit [new_net pause_hit]
set write_pause [new_net u_reg_block.write_pause]
set read_pause [new_net pause_read]
add_cell sg13g2_nor4_1 pause_decode_upper [list A $address(9) B $address(8) C $address(7) D $address(6) Y $upper]
add_cell sg13g2_nor3_1 pause_decode_lower [list A $address(5) B $address(2) C $address(0) Y $lower]
add_cell sg13g2_and3_1 pause_decode_ones [list A $address(4) B $address(3) C $address(1) X $ones]
add_cell sg13g2_and4_1 pause_decode_hit [list A $upper B $lower C $ones D $pending X $hit]
add_cell sg13g2_and2_1 pause_decode_write [list A $hit B $write X $write_pause]
add_cell sg13g2_nor2b_1 pause_decode_read [list A $write B_N $hit Y $read_pause]

# Clock leaves
# Each flop joins an ungated core_clk leaf of the register block, the one nearest its write data register that no
# other bit took and that has room for one more load under the fanout limit of 8 (antenna diodes aside, as sign-off
# counts them). The leaf nearest the register pins is the access capture gate's, which opens only in a capture
# cycle, so a flop there would miss the write. On the 7.5 ns database of the RTL of 5d44cf2 the nearest leaf of bit 1
# already had 8 loads, and sign-off's fanout check failed on it at 9.
proc ungated_core_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "core_clk"}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|clkbuf)_} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc leaf_register {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {u_reg_block.*$_DFF*_PN0*} [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return $inst
        }
    }
    return ""
}
proc leaf_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr loads
    }
    return $loads
}
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    if {[leaf_register $net] eq "" || ![ungated_core_leaf $net] || [leaf_loads $net] >= 8} continue
    lappend candidates $net
}
if {[llength $candidates] < 4} { error "pause patch: [llength $candidates] ungated core_clk leaves of the register block, 4 needed" }
set leaves {}
for {set bit 0} {$bit < 4} {incr bit} {
    lassign [[instance "$registers.access_wdata\[$bit\]\$_DFF_P_"] getLocation] x y
    set best ""
    foreach net $candidates {
        if {[lsearch -exact $leaves $net] >= 0} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    lappend leaves $best
}

# Flops, write enable and read select
set pause {}
for {set bit 0} {$bit < 4} {incr bit} {
    set leaf [lindex $leaves $bit]
    set neighbour [leaf_register $leaf]
    set value [new_net "u_reg_block.port_pause\[$bit\]"]
    set next [new_net "pause_next_$bit"]
    lappend pause $value
    add_cell sg13g2_mux2_1 pause_write_$bit [list A0 $value A1 [pin_net "$registers.access_wdata\[$bit\]\$_DFF_P_" Q] \
        S $write_pause X $next]
    add_cell sg13g2_sdfrbpq_1 "u_reg_block.port_pause\[$bit\]\$_DFFE_PN0P_" [list CLK $leaf D $next Q $value \
        RESET_B [[$neighbour findITerm RESET_B] getNet] SCE [[$neighbour findITerm SCE] getNet]]
    puts "pause patch: port_pause\[$bit\] on [$leaf getName] beside [$neighbour getName]"

    set data_flop [instance "$registers.reg_rdata\[$bit\]\$_DFF_PN0_"]
    set data [[$data_flop findITerm D] getNet]
    set selected [new_net "pause_read_data_$bit"]
    [$data_flop findITerm D] disconnect
    [$data_flop findITerm D] connect $selected
    add_cell sg13g2_a21o_1 pause_read_$bit [list A1 $read_pause A2 $value B1 $data X $selected]
}

# Mask gates
# Each S0 register's input passes a gate that is low while its port is paused. The paths out of these registers into
# S1 have less room than the paths into them, and the pause nets run 600 to 1,500 um from the register block. Two
# buffers a bit drive the gates.
set masks 0
foreach term {eligible droppable} {
    for {set port 0} {$port < 4} {incr port} {
        set drive [new_net "pause_${term}_$port"]
        add_cell sg13g2_buf_2 pause_buffer_${term}_$port [list A [lindex $pause $port] X $drive]
        for {set slot 0} {$slot < 8} {incr slot} {
            set chain [expr {8 * $port + $slot}]
            set flop [instance "u_burst_scheduler.$term\[$chain\]\$_DFF_PN0_"]
            set input [[$flop findITerm D] getNet]
            set masked [new_net "pause_${term}_next_$chain"]
            [$flop findITerm D] disconnect
            [$flop findITerm D] connect $masked
            add_cell sg13g2_nor2b_1 pause_mask_${term}_$chain [list A $drive B_N $input Y $masked]
            incr masks
        }
    }
}
puts "pause patch: $masks mask gates"

# Scan
# One new flop goes into each of four of the shortest core chains, after the member nearest to it, so that the chain
# lengths still differ by at most one.
set chains {}
set handle [open $::env(PAUSE_CHAINS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        set current $index
        dict set chains $index [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict set chains $current [list [lindex [dict get $chains $current] 0] [concat [lindex [dict get $chains $current] 1] [list $name]]]
    }
}
close $handle
set core_chains {}
dict for {index chain} $chains {
    lassign $chain clock members
    if {$clock eq "core_clk"} { lappend core_chains [list $index [llength $members]] }
}
set lengths [lsort -integer [lmap chain $core_chains { lindex $chain 1 }]]
set shortest [lmap chain $core_chains { if {[lindex $chain 1] > [lindex $lengths 3]} continue; lindex $chain 0 }]
puts "pause patch: core chains of [lindex $lengths 0] to [lindex $lengths end] flops, candidates $shortest"

# Placement
# Each new cell starts at the centre of the cells on its signal nets, the flops at the centre of their clock leaf's
# registers and the mask gates between their register and its driver, leaving out the pause net, which would pull
# them hundreds of microns away. Every cell is then legalized with every other cell locked.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
proc place_near {inst} {
    set points {}
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SCE SCD}} continue
        if {[string match pause_mask_* [$inst getName]] && $pin eq "A"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {$pin eq "CLK"} {
                if {[[$other getMTerm] getName] ne "CLK"} continue
            } elseif {[string match sg13g2_sdf* $master]} {
                continue
            }
            if {[lsearch -exact $::added $neighbour] >= 0 && ![dict exists $::placed $neighbour]} continue
            lappend points [centre $neighbour]
        }
    }
    if {![llength $points]} { error "pause patch: nothing placed beside [$inst getName]" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::placed $inst 1
}
foreach pass {1 2} {
    foreach inst $added { place_near $inst }
}

# Stitching
# Each flop takes the nearest candidate chain that is left, after that chain's member nearest to it.
proc nearest_member {members x y} {
    set best ""
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        lassign [centre [instance [lindex $members $position]]] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $position $distance] }
    }
    return $best
}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [instance "u_reg_block.port_pause\[$bit\]\$_DFFE_PN0P_"]
    lassign [centre $flop] x y
    set choice ""
    foreach index $shortest {
        lassign [nearest_member [lindex [dict get $chains $index] 1] $x $y] position distance
        if {$choice eq "" || $distance < [lindex $choice 2]} { set choice [list $index $position $distance] }
    }
    lassign $choice index position distance
    set shortest [lsearch -all -inline -not -exact $shortest $index]
    set members [lindex [dict get $chains $index] 1]
    set next [instance [lindex $members [expr {$position + 1}]]]
    set scan_data [[$next findITerm SCD] getNet]
    set scan_net [new_net "pause_scan_$index"]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $scan_net
    set buffer [add_cell sg13g2_buf_1 pause_scan_buffer_$index [list A [[$flop findITerm Q] getNet] X $scan_net]]
    place_near $buffer
    [$flop findITerm SCD] connect $scan_data
    dict set chains $index [list core_clk [linsert $members [expr {$position + 1}] [$flop getName]]]
    puts [format "pause patch: %s into chain %d after %s, %.0f um away" [$flop getName] $index \
        [lindex $members $position] [expr {$distance / double($dbu)}]]
}
set handle [open $out/scan_chains.txt w]
dict for {index chain} $chains {
    lassign $chain clock members
    puts $handle "chain $index $clock [llength $members]"
    foreach name $members { puts $handle "  $name" }
}
close $handle

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires off the nets of the new cells
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set masters [dict create]
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
puts "pause patch: [llength $added] cells added ([join [lmap {master count} $masters { list $master $count }] {, }]), [dict size $touched] nets to route"
write_db $out/6_final.odb
