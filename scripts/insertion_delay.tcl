# Insertion delay of both clocks and clock skew at the port registers, at one corner
# Usage: openroad -exit scripts/insertion_delay.tcl, with ODB naming a database with a built tree, CORNER slow or
# fast, and SPEF its extracted parasitics (else they are estimated from placement). LIMIT_NS and SKEW_LIMIT_NS
# replace the limits.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

# Limits
# Insertion delay is at most 3.0 ns on both clocks (the specification, section Clock tree). Registers at the ports
# must see their clock within 3% of the period or 500 ps of the mean, whichever is larger, as sign-off asks of a
# block with macros.
set limit [expr {[info exists ::env(LIMIT_NS)] ? $::env(LIMIT_NS) : 3.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.5}]
set skew_share 0.03

# One corner per session
source $root/scripts/read_corner.tcl

# Insertion delay is a property of the tree, so the derates for on-chip variation are taken out, and the derated
# late figure is printed beside it.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

# Clock sinks
# Every flop and every SRAM must be clocked by one of the two clocks. A sink without a clock is a miss.
set sinks [dict create core_clk {} link_clk {}]
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name A_CLK
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    set clocks [expr {$pin eq "" ? {} : [get_property $pin clocks]}]
    if {[llength $clocks] != 1} {
        lappend unclocked "[$inst getName]/$pin_name"
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $sinks $clock]} {
        lappend unclocked "[$inst getName]/$pin_name ($clock)"
        continue
    }
    dict lappend sinks $clock $pin
}
if {[llength $unclocked]} {
    fail "$corner: [llength $unclocked] sinks without exactly one of core_clk and link_clk, such as [lindex $unclocked 0]"
}

puts "Corner $corner, parasitics $parasitics"
set derated [dict create]
foreach clock {core_clk link_clk} {
    set arrivals {}
    foreach pin [dict get $sinks $clock] {
        set value [arrival $pin]
        if {$value eq ""} {
            fail "$corner: no arrival of $clock at [get_full_name $pin]"
            continue
        }
        lappend arrivals [list $value [get_full_name $pin]]
    }
    dict set derated $clock [lindex [lsort -real -index 0 $arrivals] end]
}
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
}
report_checks -path_delay max -group_path_count 1 > /dev/null

set insertion [dict create]
foreach clock {core_clk link_clk} {
    set arrivals {}
    foreach pin [dict get $sinks $clock] {
        set value [arrival $pin]
        if {$value ne ""} { lappend arrivals [list $value [get_full_name $pin]] }
    }
    if {![llength $arrivals]} {
        fail "$corner: $clock reaches no sink"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] low low_pin
    lassign [lindex $arrivals end] high high_pin
    dict set insertion $clock [lmap entry $arrivals { lindex $entry 0 }]
    set message [format "%s %s: insertion delay %.3f to %.3f ns over %d sinks (latest %s), %.3f ns derated, limit %.2f ns" \
        $corner $clock $low $high [llength $arrivals] $high_pin [lindex [dict get $derated $clock] 0] $limit]
    if {$high > $limit} { fail $message } else { pass $message }
}

# Port registers (flow/port_registers.tcl)
source $root/flow/port_registers.tcl
set port_registers [port_register_clock_pins]

foreach clock {core_clk link_clk} {
    set pins [dict get $port_registers $clock]
    if {![llength $pins]} {
        fail "$corner: no port register found on $clock"
        continue
    }
    set values {}
    foreach name $pins {
        set value [arrival [get_pins $name]]
        if {$value eq ""} { fail "$corner: no arrival at port register $name"; continue }
        lappend values [list $value $name]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $values { lindex $entry 0 }]] / [llength $values]}]
    set worst 0.0
    set worst_pin ""
    foreach entry $values {
        lassign $entry value name
        if {abs($value - $mean) > $worst} { set worst [expr {abs($value - $mean)}]; set worst_pin $name }
    }
    set period [get_property [get_clocks $clock] period]
    set allowed [expr {max($skew_limit, $skew_share * $period)}]
    set message [format "%s %s: %d port registers, mean arrival %.3f ns, furthest %.3f ns from it (%s), limit %.3f ns" \
        $corner $clock [llength $values] $mean $worst $worst_pin $allowed]
    if {$worst > $allowed} { fail $message } else { pass $message }
}

if {$failures} {
    puts "insertion_delay: $failures misses at the $corner corner"
    exit 1
}
puts "insertion_delay: all limits met at the $corner corner"
