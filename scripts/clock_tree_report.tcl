# Clock arrivals per clock and per gated subtree, clock-pin slew and port-register skew, at one corner
# Usage: openroad -exit scripts/clock_tree_report.tcl, with ODB naming a database with a built tree, CORNER slow, typ
# or fast, and SPEF its extracted parasitics or GUIDES the global route's guides (else they are estimated from
# placement as below). It reports and judges nothing: the limits are held by scripts/insertion_delay.tcl and by
# sign-off.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set corner $::env(CORNER)

# Views and wire capacitance of the corner
# Sign-off times the slow corner with maximum RC and the fast one with minimum RC, which for this kit are the
# extraction's capacitance times 1.12 and 0.88. The typical corner has no SRAM copy of our own, so it reads the
# kit's view, whose unit error on A_DOUT touches no clock pin.
switch $corner {
    slow {
        set stdcell sg13g2_stdcell_slow_1p08V_125C.lib
        set sram_views [glob -nocomplain $root/build/flow/platform/*_slow_1p08V_125C.lib]
        set capacitance_scale 1.12
    }
    typ {
        set stdcell sg13g2_stdcell_typ_1p20V_25C.lib
        set sram_views [lmap name {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
            file join $platform lib ${name}_typ_1p20V_25C.lib
        }]
        set capacitance_scale 1.0
    }
    fast {
        set stdcell sg13g2_stdcell_fast_1p32V_m40C.lib
        set sram_views [glob -nocomplain $root/build/flow/platform/*_fast_1p32V_m55C.lib]
        set capacitance_scale 0.88
    }
    default { error "clock_tree_report: CORNER must be slow, typ or fast, not $corner" }
}
if {[llength $sram_views] != 2} {
    error "clock_tree_report: expected 2 SRAM views for $corner, found [llength $sram_views]"
}
read_liberty $platform/lib/$stdcell
foreach view $sram_views {
    read_liberty $view
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Parasitics
# Estimates take the platform's layer values with the corner's capacitance, and clock nets the values of Metal4 and
# Metal5, the layers that the router gives them.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} elseif {[info exists ::env(GUIDES)] && $::env(GUIDES) ne ""} {
    set ::env(PLATFORM_DIR) $platform
    set ::capacitance_scale $capacitance_scale
    source $root/flow/layer_rc.tcl
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route, capacitance times $capacitance_scale"
} else {
    set ::env(PLATFORM_DIR) $platform
    set ::capacitance_scale $capacitance_scale
    source $root/flow/layer_rc.tcl
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
    set parasitics "estimated from placement, capacitance times $capacitance_scale, clock nets on Metal4 and Metal5"
}
puts "Corner $corner, parasitics $parasitics"

proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

proc slew {pin} {
    return [expr {[get_property $pin slew_max] * 1e3}]
}

proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%6.3f %6.3f %6.3f" [lindex $values 0] $mean [lindex $values end]]
}

# Sinks, and the clock gate above each
# A sink is a register clock pin or an SRAM clock pin. Walking up from it through buffers and clock gates gives the
# gate that owns its subtree, or none.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name A_CLK
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sinks $iterm
}

proc owner_gate {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# Arrivals with the derates of the constraints, then without them
proc collect {sinks} {
    set result [dict create]
    foreach iterm $sinks {
        set pin [get_pins -quiet [$iterm getName /]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set value [arrival $pin]
        if {$value eq ""} continue
        dict set result [get_full_name $pin] [list [get_name [lindex $clocks 0]] $value]
    }
    return $result
}

set derated [collect $sinks]
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind 1.0
    set_timing_derate -late $kind 1.0
}
set plain [collect $sinks]

# Groups: each clock, each gate's subtree, the free registers and the SRAMs of each clock
set groups [dict create]
set gate_clock_pins [dict create]
foreach iterm $sinks {
    set pin [get_pins -quiet [$iterm getName /]]
    set name [get_full_name $pin]
    if {![dict exists $plain $name]} continue
    lassign [dict get $plain $name] clock value
    set entry [list $value [lindex [dict get $derated $name] 1] [slew $pin] $name]
    dict lappend groups "clock $clock" $entry
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend groups "sram $clock" $entry
        continue
    }
    set gate [owner_gate $iterm]
    if {$gate eq ""} {
        dict lappend groups "free $clock" $entry
    } else {
        dict lappend groups "gate [$gate getName]" $entry
        dict set gate_clock_pins [$gate getName] "[$gate getName]/CLK"
    }
}

puts [format "%-58s %6s %6s %6s %6s %6s %6s %7s" group sinks min mean max derated gate slew_ps]
set rows {}
dict for {group entries} $groups {
    set gate_arrival ""
    if {[string match "gate *" $group]} {
        set gate_arrival [format "%6.3f" [arrival [get_pins [dict get $gate_clock_pins [string range $group 5 end]]]]]
    }
    set derated_high [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    set slew_high [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    set high [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 0 }]]
    lappend rows [list $group $high [format "%-58s %6d %s %6.3f %6s %7.1f" $group [llength $entries] \
        [summary [lmap entry $entries { lindex $entry 0 }]] $derated_high $gate_arrival $slew_high]]
}
foreach kind {clock free sram gate} {
    foreach row [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 -glob $rows "$kind *"]] {
        puts [lindex $row 2]
    }
}

# Clock-pin slew
# Every clock pin of a register, gate or SRAM, with the worst ten.
set slews {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[llength [get_property $pin clocks]] == 0} continue
    lappend slews [list [slew $pin] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews { if {[lindex $entry 0] > 150.0} { set entry } else continue }]]
puts [format "Clock pins: %d, slew over 150 ps at %d" [llength $slews] $over]
foreach entry [lrange $slews 0 9] {
    puts [format "  %7.1f ps  %s" {*}$entry]
}

# Port registers (flow/port_registers.tcl), with the derates of the constraints
source $root/flow/port_registers.tcl
set port_pins [dict create]
dict for {clock names} [port_register_clock_pins] {
    foreach name $names {
        if {[dict exists $derated $name]} { dict set port_pins $name [dict get $derated $name] }
    }
}
foreach clock {core_clk link_clk} {
    set values {}
    dict for {name entry} $port_pins {
        if {[lindex $entry 0] eq $clock} { lappend values [list [lindex $entry 1] $name] }
    }
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $values { lindex $entry 0 }]] / [llength $values]}]
    set values [lsort -real -index 0 $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "Port registers %s: %d, mean %.3f ns, earliest %.3f (%s), latest %.3f (%s), furthest %.3f ns from the mean" \
        $clock [llength $values] $mean {*}$low {*}$high \
        [expr {max($mean - [lindex $low 0], [lindex $high 0] - $mean)}]]
}
