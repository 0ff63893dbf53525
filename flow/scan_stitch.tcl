# Scan chains stitched by placement after global placement
# Chains 0 to SCAN_LINK_CHAINS-1 hold the link domain's flops and the rest the core domain's, each domain split into
# chains of equal length. Each chain follows a serpentine through its own part of the domain's area.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set link_chains $::env(SCAN_LINK_CHAINS)

proc is_buffer {master_name} {
    return [regexp {^sg13g2_(buf|clkbuf|dlygate)} $master_name]
}

# The net that an input pin drives once port and ABC buffers are passed through
proc buffered_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { return [buffered_net [$output getNet]] }
        }
    }
    return $net
}

# The pin or port that drives a net, through buffers
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            return [expr {$input eq "NULL" ? $iterm : [source_of $input]}]
        }
        return $iterm
    }
    foreach bterm [$net getBTerms] { return $bterm }
    return NULL
}

# Registers of each clock
# Walks from the clock port through buffers, inverters and clock gates to the scan flops' CLK pins.
proc registers_of {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|clkbuf)} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

set domain [dict create]
foreach clock {link_clk core_clk} {
    foreach inst [registers_of $clock] {
        if {[dict exists $domain $inst]} { error "scan_stitch: [$inst getName] is clocked by both clocks" }
        dict set domain $inst $clock
    }
}
set unclocked 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} { incr unclocked }
}
if {$unclocked} { error "scan_stitch: $unclocked scan flops reached from neither clock port" }

# Synchronizer first stages
# A flop whose D comes from a reset pin or from a flop of the other clock. No chain may end on one, or the crossing
# would feed the scan output too.
set first_stage [dict create]
dict for {inst clock} $domain {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    set source [source_of $net]
    if {$source eq "NULL"} continue
    if {[string match *dbBTerm* $source]} {
        if {[$source getName] in {core_rst_n link_rst_n}} { dict set first_stage $inst 1 }
    } elseif {[dict exists $domain [$source getInst]] && [dict get $domain [$source getInst]] ne $clock} {
        dict set first_stage $inst 1
    }
}

# Chain split
# The split between the domains must give the shortest longest chain, as the constraints assume.
set link_flops [lmap {inst clock} $domain { if {$clock ne "link_clk"} continue; set inst }]
set core_flops [lmap {inst clock} $domain { if {$clock ne "core_clk"} continue; set inst }]
set best_split 0
set best_length Inf
for {set split 1} {$split < $chain_count} {incr split} {
    set length [expr {max(ceil([llength $link_flops] / double($split)), ceil([llength $core_flops] / double($chain_count - $split)))}]
    if {$length < $best_length} { set best_length $length; set best_split $split }
}
puts "Scan stitching: [llength $link_flops] link flops, [llength $core_flops] core flops, [dict size $first_stage] synchronizer first stages"
if {$best_split != $link_chains} {
    error "scan_stitch: $best_split link chains balance the domains best, but SCAN_LINK_CHAINS is $link_chains"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into parts of equal count by cuts across the longer side of their area
proc split_area {flops parts} {
    if {$parts == 1} { return [list $flops] }
    set points [lmap inst $flops { concat $inst [centre_of $inst] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] { lindex $point 0 }]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round([llength $sorted] * $first_parts / double($parts))}]
    return [concat [split_area [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_area [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Orders one chain's flops as a serpentine of strips about 20 um apart along its area's longer side
proc serpentine {flops} {
    set points [lmap inst $flops { concat $inst [centre_of $inst] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set along [expr {$width >= $height ? 1 : 2}]
    set across [expr {3 - $along}]
    set low [tcl::mathfunc::min {*}[lmap point $points { lindex $point $across }]]
    set pitch [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set strips [dict create]
    foreach point $points {
        dict lappend strips [expr {int(([lindex $point $across] - $low) / $pitch)}] $point
    }
    set order {}
    set forward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set sorted [lsort -integer -index $along [dict get $strips $strip]]
        if {!$forward} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap point $sorted { lindex $point 0 }]
        set forward [expr {!$forward}]
    }
    return $order
}

# Orders a chain so that the flops of each clock subtree follow one another
# A hop from a flop of one subtree to one of another can meet a late capture clock and miss hold, so a chain crosses
# from one clock gate's flops to the next only once. Subtrees come in the order of their first flop along the chain's
# serpentine, and each keeps that order inside.
proc subtree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return root
}

proc grouped_serpentine {flops} {
    set groups [dict create]
    foreach inst [serpentine $flops] {
        dict lappend groups [subtree_of $inst] $inst
    }
    set order {}
    dict for {key members} $groups { lappend order {*}$members }
    return [list $order [dict size $groups]]
}

# The net on a pin or port, made if it has none
proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# The scan output's driver, passing output buffers, and the tie cell or constant that the RTL left on it
proc output_driver {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} { return [list $bterm $net $driver] }
        set buffer_input [[$driver getInst] findITerm A]
        if {[$buffer_input getNet] eq "NULL"} { return [list $bterm $net $driver] }
        set net [$buffer_input getNet]
        set bterm $buffer_input
    }
}

# Port buffers
# The flow buffers the ports before the chains exist, when scan_in has no load and scan_out a constant, so a scan
# port that has no buffer gets one here, placed at the port and legalized with the rest.
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
set port_buffers 0

# Stitching
set chains [concat [split_area $link_flops $link_chains] [split_area $core_flops [expr {$chain_count - $link_chains}]]]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach flops $chains {
    lassign [grouped_serpentine $flops] order subtrees
    set last [expr {[llength $order] - 1}]
    if {[dict exists $first_stage [lindex $order $last]]} {
        set other $last
        while {$other > 0 && [dict exists $first_stage [lindex $order $other]]} { incr other -1 }
        if {[dict exists $first_stage [lindex $order $other]]} { error "scan_stitch: chain $index holds only synchronizer first stages" }
        set order [lreplace [lreplace $order $other $other [lindex $order $last]] $last $last [lindex $order $other]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set port_net [net_of $scan_in "scan_in_$index"]
    set previous [buffered_net $port_net]
    if {$previous eq $port_net} {
        set buffer [port_buffer $scan_in "scan_in_buffer_$index"]
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $previous
        incr port_buffers
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_net_${index}_$position"]
        incr position
    }

    # The scan output takes the last flop's Q in place of the RTL's constant, whose tie cell goes if nothing else uses it
    lassign [output_driver "scan_out\[$index\]"] sink tied driver
    $sink disconnect
    if {$sink eq [$block findBTerm "scan_out\[$index\]"]} {
        set buffer [port_buffer $sink "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $sink connect $port_net
        incr port_buffers
    } else {
        $sink connect $previous
    }
    if {$driver ne "" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tied
    }

    set clock [dict get $domain [lindex $order 0]]
    puts $listing "chain $index $clock [llength $order]"
    foreach inst $order { puts $listing "  [$inst getName]" }
    puts "Scan chain $index: $clock, [llength $order] flops in $subtrees clock subtrees"
    incr index
}
close $listing
puts "Scan ports: $port_buffers buffers added"
