# After the tree: delay buffers out, gates hung by target latency, far sinks and wide nets buffered, early port
# registers delayed, then the repair
# Without its delay buffers, each gated subtree comes later than the free registers by the gate and the subtree below
# it. Each gate whose registers miss the clock's target by more than CTS_GATE_TOLERANCE ns is taken off the gates'
# tree and fed from the tree buffer whose latency brings its registers nearest the target: on the buffer's net
# within CTS_GATE_DIRECT_REACH um, else through a buffer every SRAM_CLOCK_SPACING um. A tap is scored by its
# distance plus CTS_GATE_WEIGHT um for each ns that the estimate misses, and taken when it gains half the tolerance:
# with the whole tolerance as the bar, the take gate (0.201 ns late, best tap 0.104 ns early) and both advance gates
# stayed late, and the paths that they launch failed setup by up to 0.92 ns (the record Base route with shared tie
# cells). The target is the mean arrival of the clock's free registers, or for the clocks in CTS_PORT_TARGET_CLOCKS
# the mean arrival of its port registers, as sign-off's port skew asks.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set tolerance $::env(CTS_GATE_TOLERANCE)
set weight $::env(CTS_GATE_WEIGHT)
set spacing $::env(SRAM_CLOCK_SPACING)
set direct_reach $::env(CTS_GATE_DIRECT_REACH)
set stage_delay $::env(SRAM_CLOCK_STAGE_DELAY)
set buffer_master [[ord::get_db] findMaster $::env(CTS_LOCAL_BUFFER)]
set port_clocks $::env(CTS_PORT_TARGET_CLOCKS)
source $::env(PORT_REGISTERS_TCL)
set ::port_pins [port_register_clock_pins]
estimate_parasitics -placement
report_clock_latency -scenes slow

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    set output [$inst getFirstOutput]
    return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

# Register clock pins and gates below a net, through buffers only
proc below {net} {
    set registers {}
    set gates {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend registers $iterm
            } elseif {[is_gate $inst]} {
                lappend gates $inst
            } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend buffers $inst
                lappend nets [output_net $inst]
            }
        }
    }
    return [list $registers $gates $buffers]
}

proc arrival {iterm} {
    return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# Mean arrival of a clock's port registers
proc port_mean {clock_name} {
    return [mean [lmap name [dict get $::port_pins $clock_name] { get_property [get_pins $name] arrival_max_rise }]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

proc distance {a_x a_y b_x b_y} {
    return [expr {(abs($a_x - $b_x) + abs($a_y - $b_y)) / double($::dbu)}]
}

# A tree buffer left without loads, and then its driver if that is left without loads too, is removed. The tree
# builder's dummy loads do not count as loads.
proc prune {net} {
    while {$net ne "NULL"} {
        set live 0
        set dummies {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[output_net [$iterm getInst]] eq "NULL" && [is_buffer [$iterm getInst]]} {
                lappend dummies [$iterm getInst]
            } else {
                incr live
            }
        }
        if {$live} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} return
        foreach dummy $dummies { odb::dbInst_destroy $dummy }
        set driver [$driver getInst]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Delay buffers
# The tree builder pads every other branch to the latest gated subtree with chains of delay buffers, whatever
# -delay_buffer_derate says, and one late subtree then delays every register. The chains are taken out here.
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
}
puts "Delay buffers: $removed removed"
estimate_parasitics -placement
report_clock_latency -scenes slow

# Trees of both clocks, from the port buffers
set index 0
foreach clock_name {core_clk link_clk} {
    set root [[$block findBTerm $clock_name] getNet]
    lassign [below $root] free_registers gates buffers
    set target [mean [lmap iterm $free_registers { arrival $iterm }]]
    puts [format "Clock gates: %s free registers %d, mean arrival %.3f ns, %d gates" $clock_name \
        [llength $free_registers] $target [llength $gates]]
    if {$clock_name in $port_clocks} {
        set target [port_mean $clock_name]
        puts [format "Clock gates: %s target the mean arrival of its %d port registers, %.3f ns" $clock_name \
            [llength [dict get $::port_pins $clock_name]] $target]
    }
    set taps [lmap buffer $buffers { list [$buffer getName] [get_property [get_pins [$buffer getName]/X] arrival_max_rise] }]

    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set registers [lindex [below [output_net $gate]] 0]
        if {![llength $registers]} continue
        set gate_arrival [arrival $clock_pin]
        set registers_arrival [mean [lmap iterm $registers { arrival $iterm }]]
        set miss [expr {$registers_arrival - $target}]
        if {abs($miss) <= $tolerance} continue
        set want [expr {$gate_arrival - $miss}]
        lassign [$clock_pin getAvgXY] found pin_x pin_y

        # Best tap, with room for one more load
        set best ""
        set best_score Inf
        foreach entry $taps {
            lassign $entry name latency
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} continue
            set output [output_net $buffer]
            if {$output eq "NULL" || [load_count $output] >= 8} continue
            lassign [$buffer getLocation] x y
            set reach [distance $x $y $pin_x $pin_y]
            set stages [expr {$reach <= $direct_reach ? 0 : int(ceil($reach / $spacing))}]
            set estimate [expr {$latency + $stages * $stage_delay}]
            set score [expr {$reach + $weight * abs($want - $estimate)}]
            if {$score < $best_score} {
                set best [list $buffer $estimate $reach $stages $x $y]
                set best_score $score
            }
        }
        if {$best eq ""} continue
        lassign $best tap estimate reach stages tap_x tap_y
        if {abs($want - $estimate) >= abs($miss) - $tolerance / 2} {
            puts [format "Clock gates: %s kept, registers %+.3f ns from the target, best tap %s %+.3f ns" \
                [$gate getName] $miss [$tap getName] [expr {$estimate - $want}]]
            continue
        }

        # Buffer chain from the tap to the gate, the first at the tap and the last at the gate
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        set driver_net [output_net $tap]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set fraction [expr {$stages == 1 ? 0.0 : $stage / double($stages - 1)}]
            set buffer [odb::dbInst_create $block $buffer_master "clock_gate_buffer_${index}_$stage"]
            set net [odb::dbNet_create $block "clock_gate_net_${index}_$stage"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $driver_net
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {round($tap_x + $fraction * ($pin_x - $tap_x))}] \
                [expr {round($tap_y + $fraction * ($pin_y - $tap_y))}]
            $buffer setPlacementStatus PLACED
            set driver_net $net
        }
        $clock_pin connect $driver_net
        prune $old_net
        incr index
        puts [format "Clock gates: %s registers %+.3f ns from the target, moved to %s (%.0f um, %d buffers, %+.3f ns)" \
            [$gate getName] $miss [$tap getName] $reach $stages [expr {$estimate - $want}]]
    }
}

# Far sinks of the leaves
# A leaf buffer can be left driving registers far from its cluster, whose clock slew then passes the limit. Sinks
# more than CTS_LEAF_REACH um from their buffer are grouped, each group within CTS_LEAF_GROUP um of its farthest
# member, and each group gets a buffer of its own at its centre. One buffer at the centre of all the far sinks of a
# net sat between sinks on both sides of it: on the closed database of the refill-code build (run full_refill), a
# leaf buffer at (1918, 327) um drove registers at x 1676 and 2040 um, and 13 register pins in the heads' next-gate
# subtrees had 197.7 ps of clock slew at the typical corner. On the placement of d71c5b0, the global route's
# estimate at the typical corner gave a worst register clock slew of 0.390 ns with one buffer a net (201 buffers)
# and 0.122 ns with one a group (260), and the latest register clock 1.728 and 1.664 ns. Groups buffered again in
# hops of CTS_LEAF_REACH um on the way from the driver (366 buffers) gave 0.155 and 1.870 ns, and were left out.
set reach_limit $::env(CTS_LEAF_REACH)
set group_reach $::env(CTS_LEAF_GROUP)

set split 0
foreach clock_name {core_clk link_clk} {
    set nets [list [[$block findBTerm $clock_name] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set far {}
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lassign [$driver getAvgXY] found driver_x driver_y }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {([is_buffer $inst] || [is_gate $inst]) && [output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            } elseif {[is_register $inst] && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
                lassign [$iterm getAvgXY] found x y
                set reach [distance $x $y $driver_x $driver_y]
                if {$reach > $reach_limit} { lappend far [list $iterm $x $y $reach] }
            }
        }
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed seed_x seed_y
            set members {}
            set rest {}
            foreach entry $far {
                if {[distance [lindex $entry 1] [lindex $entry 2] $seed_x $seed_y] <= $group_reach} {
                    lappend members $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set centre_x [expr {round([mean [lmap entry $members { lindex $entry 1 }]])}]
            set centre_y [expr {round([mean [lmap entry $members { lindex $entry 2 }]])}]
            set x $centre_x
            set y $centre_y
            set buffer [odb::dbInst_create $block $buffer_master "clock_leaf_buffer_$split"]
            set leaf_net [odb::dbNet_create $block "clock_leaf_net_$split"]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf_net
            foreach entry $members {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "Clock leaves: %d sinks of %s more than %.0f um from its driver, buffered at (%.1f, %.1f)" \
                [llength $members] [$net getName] $reach_limit [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            incr split
        }
    }
}

# Fanout of the tree's buffers
# With a buffer every 400 um, the tree builder gave the first buffer of the two largest gated subtrees all 32 of
# their cluster buffers, against the fanout limit of 8 that holds on clock nets too. The loads of such a net are
# taken in order along x, eight at a time, each group behind a buffer at its centre.
set fanout_limit 8
foreach clock_name {core_clk link_clk} {
    set nets [list [[$block findBTerm $clock_name] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {([is_buffer $inst] || [is_gate $inst]) && [output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        set driver [$net getFirstOutput]
        if {[llength $loads] <= $fanout_limit || $driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
        set loads [lsort -integer -index 1 $loads]
        set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {![llength $members]} continue
            set buffer [odb::dbInst_create $block $buffer_master "clock_fanout_buffer_${split}"]
            set group_net [odb::dbNet_create $block "clock_fanout_net_${split}"]
            $group_net setSigType CLOCK
            foreach entry $members {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group_net
            $buffer setLocation [expr {round([mean [lmap entry $members { lindex $entry 1 }]])}] \
                [expr {round([mean [lmap entry $members { lindex $entry 2 }]])}]
            $buffer setPlacementStatus PLACED
            incr split
        }
        puts [format "Clock fanout: %s drove %d loads, now %d buffers" [$net getName] [llength $loads] $groups]
    }
}

# Early port registers
# On a clock of CTS_PORT_TARGET_CLOCKS, a port register that comes more than CTS_GATE_TOLERANCE ns before the mean
# arrival of the clock's port registers gets a chain of CTS_PORT_DELAY_BUFFER cells in front of it: in front of its
# clock gate where it has one, else in front of the register, one chain for the gates or the registers of one net.
# The gate step above hangs gates on the ungated tree only, and the 32 ungated port registers of link_clk (the credit
# flags among them) hang on leaves that come about 0.7 ns before its 736 FIFO entry registers
# behind their 32 gates. A chain starts at CTS_PORT_DELAY_STAGE ns a cell and is sized again, up to twice, from the
# delay that its cells gave.
set ::delay_master [[ord::get_db] findMaster $::env(CTS_PORT_DELAY_BUFFER)]
set stage_guess $::env(CTS_PORT_DELAY_STAGE)

# The pin that a chain goes in front of: the clock gate above a register, through buffers, or the register itself
proc clock_anchor {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [is_gate [$driver getInst]]} { return [[$driver getInst] findITerm CLK] }
    return $iterm
}

proc chain_build {index} {
    set block [ord::get_db_block]
    set chain [dict get $::chains $index]
    set driver_net [dict get $chain net]
    for {set stage 0} {$stage < [dict get $chain stages]} {incr stage} {
        set buffer [odb::dbInst_create $block $::delay_master "clock_port_delay_${index}_$stage"]
        set output [odb::dbNet_create $block "clock_port_delay_net_${index}_$stage"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $output
        $buffer setLocation [dict get $chain x] [dict get $chain y]
        $buffer setPlacementStatus PLACED
        set driver_net $output
    }
    foreach anchor [dict get $chain anchors] {
        $anchor disconnect
        $anchor connect $driver_net
    }
}

proc chain_remove {index} {
    set block [ord::get_db_block]
    set chain [dict get $::chains $index]
    foreach anchor [dict get $chain anchors] {
        $anchor disconnect
        $anchor connect [dict get $chain net]
    }
    for {set stage 0} {$stage < [dict get $chain stages]} {incr stage} {
        odb::dbInst_destroy [$block findInst "clock_port_delay_${index}_$stage"]
        odb::dbNet_destroy [$block findNet "clock_port_delay_net_${index}_$stage"]
    }
}

proc measured_mean {index} {
    return [mean [lmap name [dict get $::chains $index measured] { get_property [get_pins $name] arrival_max_rise }]]
}

set ::chains [dict create]
estimate_parasitics -placement
foreach clock_name $port_clocks {
    set target [port_mean $clock_name]
    set anchors [dict create]
    set measured [dict create]
    foreach name [dict get $::port_pins $clock_name] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set anchor [clock_anchor $iterm]
        set key [list [[$anchor getNet] getName] [expr {$anchor eq $iterm ? "registers" : "gates"}]]
        dict set anchors $key [$anchor getName /] $anchor
        dict lappend measured $key $name
    }
    dict for {key group} $anchors {
        set names [dict get $measured $key]
        set start [mean [lmap name $names { get_property [get_pins $name] arrival_max_rise }]]
        set early [expr {$target - $start}]
        if {$early <= $tolerance} continue
        set xs {}
        set ys {}
        foreach anchor [dict values $group] {
            lassign [$anchor getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set index [dict size $::chains]
        dict set ::chains $index [dict create clock $clock_name net [$block findNet [lindex $key 0]] \
            anchors [dict values $group] measured $names start $start \
            stages [expr {max(1, round($early / $stage_guess))}] \
            x [expr {round([mean $xs])}] y [expr {round([mean $ys])}]]
        chain_build $index
        puts [format "Port delay: %d %s of %s, %d port registers %.3f ns before the mean of %.3f ns, %d cells" \
            [dict size $group] [lindex $key 1] [lindex $key 0] [llength $names] $early $target \
            [dict get $::chains $index stages]]
    }
}
for {set pass 0} {$pass < 2 && [dict size $::chains]} {incr pass} {
    estimate_parasitics -placement
    set rebuilt 0
    dict for {index chain} $::chains {
        set target [port_mean [dict get $chain clock]]
        set now [measured_mean $index]
        set stages [dict get $chain stages]
        set per_stage [expr {max(0.02, ($now - [dict get $chain start]) / $stages)}]
        set want [expr {max(1, $stages + round(($target - $now) / $per_stage))}]
        if {$want == $stages} continue
        chain_remove $index
        dict set ::chains $index stages $want
        chain_build $index
        incr rebuilt
        puts [format "Port delay: chain %d %+.3f ns from the mean of %.3f ns with %d cells (%.3f ns each), now %d" \
            $index [expr {$now - $target}] $target $stages $per_stage $want]
    }
    if {!$rebuilt} break
}
estimate_parasitics -placement
dict for {index chain} $::chains {
    puts [format "Port delay: chain %d of %d cells, its port registers %+.3f ns from the mean of %.3f ns" $index \
        [dict get $chain stages] [expr {[measured_mean $index] - [port_mean [dict get $chain clock]]}] \
        [port_mean [dict get $chain clock]]]
}

detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes slow

source $::env(CTS_REPAIR_TCL)
