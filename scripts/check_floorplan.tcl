# Holds the placed design and the flow settings to the floorplan and scan targets of the plan.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with RESULTS set to the flow's results folder
# (PLACED and FLOORPLAN name other databases in it, CONFIG another flow configuration, SYNTH another synthesized
# netlist).

set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS)
set placed [file join $results [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "3_place.odb"}]]
set floorplan [file join $results [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "2_floorplan.odb"}]]
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/flow/config.mk"}]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# A miss that signoff/pending lists under the item's name is printed as open and does not fail the check.
set listed 0
proc expect_or_listed {condition message item} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
        return
    }
    set rows {}
    if {[file exists $::root/signoff/pending]} {
        set handle [open $::root/signoff/pending]
        set rows [split [read $handle] "\n"]
        close $handle
    }
    if {[lsearch -regexp $rows "^$item\\s"] >= 0} {
        puts "OPEN $message, listed in signoff/pending as $item"
        incr ::listed
    } else {
        fail $message
    }
}

# Flow settings
set config [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set config $name $value }
}
close $handle
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION_TARGET CORE_ASPECT MACRO_HALO MACRO_HALO_PINS
              MACRO_CHANNEL SCAN_CHAINS SCAN_LINK_CHAINS} {
    if {![dict exists $config $name]} { error "check_floorplan: $config_file sets no $name" }
}
expect {[dict get $config MAX_ROUTING_LAYER] eq "Metal5"} "signals end on Metal5 ([dict get $config MAX_ROUTING_LAYER])"
expect {[dict get $config MIN_ROUTING_LAYER] in {Metal1 Metal2}} "signals start on [dict get $config MIN_ROUTING_LAYER]"
expect {[dict get $config CORE_UTILIZATION_TARGET] == 52} "outline set for 52% utilization"
expect {[dict get $config SCAN_CHAINS] == 16} "16 scan chains configured"
set halo [dict get $config MACRO_HALO]
set halo_pins [dict get $config MACRO_HALO_PINS]
set channel [dict get $config MACRO_CHANNEL]

# Starting utilization, from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set core [$floorplan_block getCoreArea]
set start [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
expect_or_listed {abs($start - 52.0) <= 1.0} [format "starting utilization %.1f%% (52%% +- 1)" $start] \
    starting_utilization

# Placed database
read_db $placed
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
expect {abs($ratio - 4.0 / 3.0) < 0.01} [format "die %.2f x %.2f um is 4:3 (%.3f)" [expr {[$die dx] / $um}] [expr {[$die dy] / $um}] $ratio]
expect {[$die dx] == round(2207.04 * $um) && [$die dy] == round(1655.64 * $um)} "die is the outline of the RTL freeze, 2207.04 x 1655.64 um"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set size [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $um / $um}]
    if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $size}] } else { set cell_area [expr {$cell_area + $size}] }
}
puts [format "info placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $um / $um)}] \
    $cell_area $macro_area [expr {[$core dx] * double([$core dy]) / $um / $um}]]

# Macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        regexp {(\d+)} [$inst getName] -> index
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc box_um {inst} {
    set box [$inst getBBox]
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

set banks [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set trackers [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
expect {[llength $banks] == 8 && [llength $trackers] == 4} "8 banks and 4 trackers ([llength $banks], [llength $trackers])"
set grid [expr {round(0.005 * $um)}]
foreach inst [concat $banks $trackers] {
    set name [$inst getName]
    set box [$inst getBBox]
    expect {[$inst getOrient] in {R0 MX}} "$name orientation [$inst getOrient]"
    expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
    expect {[$box xMin] - [$core xMin] >= $halo * $um && [$core xMax] - [$box xMax] >= $halo * $um &&
            [$box yMin] - [$core yMin] >= $halo_pins * $um && [$core yMax] - [$box yMax] >= $halo_pins * $um} "$name inside the core by its halo"
}

# Bank column: pairs from north to south, upper R0 over lower MX with about the planned channel between them
set column_x [lindex [box_um [lindex $banks 0]] 0]
for {set pair 0} {$pair < 4} {incr pair} {
    set upper [lindex $banks [expr {2 * $pair}]]
    set lower [lindex $banks [expr {2 * $pair + 1}]]
    lassign [box_um $upper] upper_lx upper_ly
    lassign [box_um $lower] lower_lx lower_ly lower_ux lower_uy
    expect {abs($upper_lx - $column_x) < 0.01 && abs($lower_lx - $column_x) < 0.01} "bank pair $pair in the column at x $column_x"
    expect {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"} "bank pair $pair faces its channel"
    expect {abs($upper_ly - $lower_uy - $channel) <= 5.0} [format "bank pair %d channel %.1f um" $pair [expr {$upper_ly - $lower_uy}]]
    if {$pair > 0} {
        lassign [box_um [lindex $banks [expr {2 * $pair - 1}]]] - above_ly
        expect {$above_ly - [lindex [box_um $upper] 3] >= 2 * $halo_pins - 0.01} "bank pair $pair below pair [expr {$pair - 1}] by the halos"
    }
}

# Trackers: 0 over 1 in the north-east corner, 3 over 2 in the south-east
lassign [lmap inst $trackers { box_um $inst }] box0 box1 box2 box3
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2 / $um}]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2 / $um}]
expect {[lindex $box0 0] > $die_mid_x && [lindex $box0 1] > $die_mid_y && [lindex $box1 1] > $die_mid_y} "trackers 0 and 1 in the north-east"
expect {[lindex $box2 0] > $die_mid_x && [lindex $box2 3] < $die_mid_y && [lindex $box3 3] < $die_mid_y} "trackers 2 and 3 in the south-east"
expect {[lindex $box0 1] > [lindex $box1 3] && [lindex $box3 1] > [lindex $box2 3]} "tracker 0 over 1 and 3 over 2"
expect {[[lindex $trackers 0] getOrient] eq "R0" && [[lindex $trackers 1] getOrient] eq "MX" &&
        [[lindex $trackers 3] getOrient] eq "R0" && [[lindex $trackers 2] getOrient] eq "MX"} "tracker pairs face their channels"
expect {abs([lindex $box0 1] - [lindex $box1 3] - $channel) <= 5.0 && abs([lindex $box3 1] - [lindex $box2 3] - $channel) <= 5.0} \
    [format "tracker channels %.1f and %.1f um" [expr {[lindex $box0 1] - [lindex $box1 3]}] [expr {[lindex $box3 1] - [lindex $box2 3]}]]
expect {[lindex $box0 0] > [lindex [box_um [lindex $banks 0]] 2] + 2 * $halo} "trackers east of the bank column"

# Keep-outs: no standard cell in a macro's halo, and no two macros overlapping
set macros [concat $banks $trackers]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo * $um && [$box xMin] < [$keep xMax] + $halo * $um &&
            [$box yMax] > [$keep yMin] - $halo_pins * $um && [$box yMin] < [$keep yMax] + $halo_pins * $um} {
            if {!$intruders} { puts "info [$inst getName] lies in the halo of [$macro getName]" }
            incr intruders
        }
    }
}
expect {$intruders == 0} "no standard cell in a macro halo ($intruders)"
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} { incr overlaps }
    }
}
expect {$overlaps == 0} "macros do not overlap"

# Read capture flops within 50 um of their macro's pins
set far {}
set distances {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set loads [list [$iterm getNet]]
        while {[llength $loads]} {
            set net [lindex $loads 0]
            set loads [lrange $loads 1 end]
            foreach load [$net getITerms] {
                if {$load eq $iterm || [$load isOutputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} $master]} { lappend loads [[$cell findITerm X] getNet]; continue }
                if {![string match sg13g2_sdf* $master] || [[$load getMTerm] getName] ne "D"} continue
                set box [$cell getBBox]
                set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / $um}]
                lappend distances $distance
                if {$distance > 50.0} { lappend far "[$cell getName] [format %.0f $distance] um" }
            }
        }
    }
}
expect {[llength $distances] > 0 && ![llength $far]} [format "read capture flops within 50 um of their pins (%d of %d over, worst %.0f um)" \
    [llength $far] [llength $distances] [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]]

# Pins by interface and edge, with the layer of their edge
proc side_of {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
        }
    }
    return [list none none 0]
}
set edge_of {
    hdr* west burst_* east cpl_* east db_* east reg_* north core_clk north link_clk north core_rst_n north link_rst_n north
    scan_* south test_mode south
}
set layer_of {west Metal3 east Metal3 north Metal2 south Metal2}
set misplaced {}
set port_top {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $edge_of { if {[string match $pattern $name]} { set wanted $edge; break } }
    lassign [side_of $bterm] side layer position
    if {$side ne $wanted || $layer ne [dict get $layer_of $wanted]} { lappend misplaced "$name ($side $layer, wanted $wanted)" }
    if {[regexp {^hdr(\d)_} $name -> port]} { dict lappend port_top $port $position }
}
expect {![llength $misplaced]} "every signal pin on its edge and layer ([llength $misplaced] not[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
set ordered 1
for {set port 1} {$port < 4} {incr port} {
    if {[tcl::mathfunc::min {*}[dict get $port_top [expr {$port - 1}]]] <= [tcl::mathfunc::max {*}[dict get $port_top $port]]} { set ordered 0 }
}
expect {$ordered} "link header ports in port order, port 0 at the north"

# Power grid: supply pins on TopMetal1 only, nothing on TopMetal2, Metal1 rails and Metal5 stripes across the core
set supply_layers {}
set top_shapes 0
set strap_layers {}
set metal5_across 0
set metal5_rows [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 } }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set strap_layers [[$box getTechLayer] getName] 1
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
            if {[[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$box getDY]} {
                dict lappend metal5_rows [list [$net getName] [$box yMin]] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# A stripe row may be cut open at the channel mouths, but must span the core and cover most of it
foreach {row pieces} $metal5_rows {
    set start [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
    set end [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
    set covered [::tcl::mathop::+ {*}[lmap piece $pieces { expr {[lindex $piece 1] - [lindex $piece 0]} }]]
    if {$end - $start >= 0.9 * [$core dx] && $covered >= 0.7 * [$core dx]} { incr metal5_across }
}
expect {[dict keys $supply_layers] eq "TopMetal1"} "supply pins on TopMetal1 ([dict keys $supply_layers])"
expect {$top_shapes == 0} "nothing on TopMetal2 ($top_shapes shapes)"
expect {[dict exists $strap_layers Metal5] && [dict exists $strap_layers Metal1]} "Metal1 rails and Metal5 straps ([lsort [dict keys $strap_layers]])"
expect {$metal5_across >= 2 * floor([$core dy] / (15.12 * $um)) - 2} "Metal5 stripes across the core every four rows, open only at the channel mouths ($metal5_across)"

# Scan: every flop replaced, chains traced from scan_in to scan_out
# Delay cells (sg13g2_dlygate*), which the routed databases hold, are not registers.
set flops {}
set plain 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { dict set flops $inst 1 }
    if {[regexp {^sg13g2_(df|dl[hl])} $master]} { incr plain }
    if {$master eq "sg13g2_slgcp_1"} { incr gates }
}
expect {$plain == 0} "no register without scan ($plain)"
set synthesized [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : [file join $results 1_2_yosys.v]}]
set synthesized_gates [llength [regexp -all -inline {sg13g2_slgcp_1 } [exec cat $synthesized]]]
expect {$gates == $synthesized_gates && $gates > 0} "clock gates kept ($gates of $synthesized_gates)"

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return none }
        set cell [$driver getInst]
        set input [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return none
}

proc driver_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} { return $driver }
        set net [[$cell findITerm A] getNet]
    }
}

set sdc_link {}
foreach mode {func shift flow} {
    set text [exec cat $root/constraints/$mode.sdc]
    regexp {set link_scan_in \[get_ports \{([^\}]*)\}\]} $text -> ports
    dict set sdc_link $mode [llength $ports]
}
set link_chains [dict get $config SCAN_LINK_CHAINS]
expect {[lsort -unique [dict values $sdc_link]] eq $link_chains} "constraints and flow agree on $link_chains link-domain chains ($sdc_link)"

set on_chain [dict create]
set lengths {}
set problems {}
for {set chain 0} {$chain < 16} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set source [driver_of [$out getNet]]
    set members {}
    while {$source ne "" && [string match *dbITerm* $source] && [dict exists $flops [$source getInst]]} {
        set inst [$source getInst]
        if {[dict exists $on_chain $inst]} { lappend problems "chain $chain meets [$inst getName] twice"; break }
        dict set on_chain $inst $chain
        set members [linsert $members 0 $inst]
        set source [driver_of [[$inst findITerm SCD] getNet]]
    }
    if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain does not start at scan_in\[$chain\]"
        continue
    }
    set clocks [lsort -unique [lmap inst $members { clock_of $inst }]]
    set wanted [expr {$chain < $link_chains ? "link_clk" : "core_clk"}]
    if {$clocks ne $wanted} { lappend problems "chain $chain is clocked by $clocks, not $wanted" }
    set last [lindex $members end]
    set last_source [driver_of [[$last findITerm D] getNet]]
    if {$last_source ne "" && (([string match *dbBTerm* $last_source] && [$last_source getName] in {core_rst_n link_rst_n}) ||
        ([string match *dbITerm* $last_source] && [dict exists $flops [$last_source getInst]] &&
         [clock_of [$last_source getInst]] ne [clock_of $last]))} {
        lappend problems "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths [list $wanted [llength $members]]
}
expect {![llength $problems]} "16 chains from scan_in to scan_out, each in its own domain, none ending on a first stage[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
expect {[dict size $on_chain] == [dict size $flops]} "every scan flop on a chain ([dict size $on_chain] of [dict size $flops])"
foreach clock {link_clk core_clk} {
    set counts [lmap entry $lengths { if {[lindex $entry 0] ne $clock} continue; lindex $entry 1 }]
    if {![llength $counts]} { fail "no chain in $clock"; continue }
    expect {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1} "$clock chains balanced ($counts)"
}

if {$failures} {
    puts "check_floorplan: $failures FAILED"
} elseif {$listed} {
    puts "check_floorplan: no failure, $listed open and listed in signoff/pending"
} else {
    puts "check_floorplan: all passed"
}
exit [expr {$failures ? 1 : 0}]
