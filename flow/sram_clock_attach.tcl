# SRAM clock pins onto the built tree, each through a buffer chain of its own
# An SRAM clocked ahead of its capture flops gains that much on its read path and on the hold of its data and mask
# inputs, and gives it up on its input setup. Each A_CLK is fed from a tree buffer through a chain of buffers at most
# SRAM_CLOCK_SPACING um apart, so that its clock edge stays sharp, and the tap is chosen so that the estimated
# latency at the pin (the tap's, plus SRAM_CLOCK_STAGE_DELAY for each buffer) is at most SRAM_CLOCK_LATENCY. A tap
# is scored by its distance plus SRAM_CLOCK_WEIGHT um for each ns that the estimate lies below the target.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(SRAM_CLOCK_LATENCY)
set weight $::env(SRAM_CLOCK_WEIGHT)
set spacing $::env(SRAM_CLOCK_SPACING)
set stage_delay $::env(SRAM_CLOCK_STAGE_DELAY)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "sram_clock_attach: no master $::env(SRAM_CLOCK_BUFFER)"
}

# Tree latency without the SRAMs, which also brings the arrivals up to date
estimate_parasitics -placement
report_clock_latency -scenes slow

# Tree buffers below a clock net, passing buffers only, so gated branches are left out
proc tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend found $inst
            lappend nets $output
        }
    }
    return $found
}

proc latency_of {inst} {
    set pin [get_pins [$inst getName]/X]
    set vertex [lindex [$pin vertices] 0]
    return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

set attached 0
set index 0
set candidates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} {
        error "sram_clock_attach: [$inst getName] has no sram_clock_net, so its clock was never detached"
    }
    set root [$block findNet [$property getValue]]
    if {$root eq "NULL"} {
        error "sram_clock_attach: clock net [$property getValue] of [$inst getName] is gone"
    }
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    if {!$found} { error "sram_clock_attach: no location for [$inst getName]/A_CLK" }

    # Tree buffers with their latency, once for each clock net
    set key [$root getName]
    if {![dict exists $candidates $key]} {
        dict set candidates $key [lmap buffer [tree_buffers $root] { list $buffer [latency_of $buffer] }]
        puts [format "SRAM clocks: %d tree buffers below %s" [llength [dict get $candidates $key]] $key]
    }

    # Best tap whose estimate is at or below the target, with room for one more load
    set best ""
    set best_score Inf
    foreach entry [dict get $candidates $key] {
        lassign $entry buffer latency
        set output [[$buffer findITerm X] getNet]
        if {[load_count $output] >= 8} continue
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set stages [expr {int(ceil($distance / $spacing)) + 1}]
        set estimate [expr {$latency + $stages * $stage_delay}]
        if {$estimate > $target} continue
        set score [expr {$distance + $weight * ($target - $estimate)}]
        if {$score < $best_score} {
            set best [list $buffer $latency $distance $stages $x $y]
            set best_score $score
        }
    }
    if {$best eq ""} {
        error [format "sram_clock_attach: no tree buffer of %s reaches %s within %.2f ns" $key [$inst getName] $target]
    }
    lassign $best tap tap_latency tap_distance stages tap_x tap_y

    # Buffer chain from the tap to the pin, one buffer at the tap and one at the pin
    set driver_net [[$tap findITerm X] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {$stages == 1 ? 1.0 : $stage / double($stages - 1)}]
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_${index}_$stage"]
        set net [odb::dbNet_create $block "sram_clock_net_${index}_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($tap_x + $fraction * ($pin_x - $tap_x))}] [expr {round($tap_y + $fraction * ($pin_y - $tap_y))}]
        $buffer setPlacementStatus PLACED
        set driver_net $net
    }
    $clock_pin connect $driver_net
    puts [format "SRAM clocks: %s on %s (%.2f ns), %.0f um away, %d buffers" [$inst getName] [$tap getName] \
        $tap_latency $tap_distance $stages]
    incr index
    incr attached
}
if {$attached == 0} {
    error "sram_clock_attach: no SRAM found"
}

# Latency reached at each SRAM clock pin
estimate_parasitics -placement
report_clock_latency -scenes slow
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"] {
    set vertex [lindex [$pin vertices] 0]
    puts [format "SRAM clocks: %s at %.2f ns" [get_full_name $pin] \
        [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]]
}
