# Read-back of the hand-off LEF abstract and Liberty models in OpenROAD
# Usage: openroad -exit scripts/views_check.tcl, with VIEWS the hand-off folder and CHECK lef (with ODB, the database
# the views were written from) or liberty

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set views $::env(VIEWS)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {what} {
    if {$::failures} {
        puts "views_check: $::failures misses in the $what"
        exit 1
    }
    puts "views_check: the $what reads back"
    exit
}

proc boxes_of {shapes} {
    set found {}
    foreach box $shapes {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort -unique $found]
}

# LEF abstract against the database
# Outline, every port with its direction, use, layer and shapes, pins on the edges, antenna areas on the signal
# pins, and blockages over the whole block on Metal1 to Metal5 and TopMetal1 but not on TopMetal2.
if {$::env(CHECK) eq "lef"} {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    read_lef -library $views/xhci_sched.lef
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster xhci_sched] ne "NULL"} { set master [$lib findMaster xhci_sched] }
    }
    if {$master eq ""} {
        fail "the LEF has no macro xhci_sched"
        finish "LEF abstract"
    }
    if {[$master getType] ne "BLOCK"} { fail "the macro's class is [$master getType], not BLOCK" }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
        fail "the macro is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] at [$die xMin] [$die yMin]"
    }

    set bterms [$block getBTerms]
    if {[llength [$master getMTerms]] != [llength $bterms]} {
        fail "the LEF has [llength [$master getMTerms]] pins, the database [llength $bterms] ports"
    }
    set edges [dict create]
    foreach bterm $bterms {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "$name has no LEF pin"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            fail "$name is [$mterm getIoType] [$mterm getSigType] in the LEF, [$bterm getIoType] [$bterm getSigType] in the database"
        }
        set expected {}
        foreach bpin [$bterm getBPins] { lappend expected {*}[$bpin getBoxes] }
        set found {}
        foreach mpin [$mterm getMPins] { lappend found {*}[$mpin getGeometry] }
        if {[boxes_of $expected] ne [boxes_of $found]} {
            fail "$name has shapes [lrange [boxes_of $found] 0 1] in the LEF, [lrange [boxes_of $expected] 0 1] in the database"
        }
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach shape [boxes_of $found] {
            lassign $shape layer x0 y0 x1 y1
            if {$x0 == 0} { dict incr edges west } elseif {$x1 == [$die xMax]} { dict incr edges east } \
            elseif {$y0 == 0} { dict incr edges south } elseif {$y1 == [$die yMax]} { dict incr edges north } \
            else { fail "$name lies off the edges at $x0 $y0" }
        }
        set gates 0
        if {[$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isInputSignal]} { incr gates }
            }
        }
        if {$gates && ![$mterm hasDefaultAntennaModel]} {
            fail "$name has no antenna gate area, and drives $gates cell inputs"
        }
    }
    puts "pins on the edges: [dict get $edges north] north, [dict get $edges east] east, [dict get $edges south] south, [dict get $edges west] west"

    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            lappend blocked $layer
        }
        if {$layer eq "TopMetal2"} { fail "the LEF blocks TopMetal2, which is the chip's" }
    }
    set blocked [lsort -unique $blocked]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $blocked} { fail "the LEF does not block $layer over the whole block" }
    }
    puts "blocked over the whole block: $blocked"
    finish "LEF abstract"
}

# Liberty models as chip-level timing sees them
# The abstract and the three models are read as a chip would read them, the block is instanced in a small top with
# every port brought out, and each corner's clock-to-output and input setup are timed through the model.
if {$::env(CHECK) ne "liberty"} {
    error "views_check: CHECK must be lef or liberty, not $::env(CHECK)"
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/xhci_sched.lef
set master [[ord::get_db] findMaster xhci_sched]
if {$master eq "NULL"} {
    error "views_check: the LEF has no macro xhci_sched"
}

set lef_pins {}
set signals {}
foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set lef_pins [$mterm getName] supply
    } else {
        dict set lef_pins [$mterm getName] $direction
        dict set signals [$mterm getName] $direction
    }
}
foreach clock {core_clk link_clk} {
    if {![dict exists $signals $clock]} { fail "the LEF has no clock pin $clock" }
}

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    set model $views/xhci_sched_$corner.lib
    if {![file exists $model]} {
        fail "$model is missing"
        continue
    }
    read_liberty -corner $corner $model
}
if {$failures} { finish "Liberty models" }

# Every LEF pin is a model pin of the same direction, the supplies are the model's pg_pins, and the model has no
# pin of its own.
proc model_pins {cell} {
    set found {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            dict set found [$port name] supply
            continue
        }
        set direction [get_property [get_lib_pins [get_full_name $cell]/[$port name]] direction]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} { dict set found [[$members next] name] $direction }
            $members finish
        } else {
            dict set found [$port name] $direction
        }
    }
    $ports finish
    return $found
}

foreach corner $corners {
    set cell [get_lib_cells -quiet xhci_sched_$corner/xhci_sched]
    if {$cell eq ""} {
        fail "xhci_sched_$corner.lib has no cell xhci_sched"
        continue
    }
    set pins [model_pins $cell]
    dict for {name direction} $pins {
        if {![dict exists $lef_pins $name]} {
            fail "$corner: model pin $name has no LEF pin"
        } elseif {[dict get $lef_pins $name] ne $direction} {
            fail "$corner: $name is $direction in the model, [dict get $lef_pins $name] in the LEF"
        }
    }
    foreach name [dict keys $lef_pins] {
        if {![dict exists $pins $name]} { fail "$corner: LEF pin $name is missing from the model" }
    }
}

# Outputs launched from a clock, inputs checked against one
foreach corner $corners {
    set cell [get_lib_cells -quiet xhci_sched_$corner/xhci_sched]
    if {$cell eq ""} continue
    set launched {}
    set checks 0
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        if {$role eq "Reg Clk to Q"} { lappend launched [[$arc_set to] name] }
        if {$role in {setup hold}} { incr checks }
    }
    set outputs [dict keys [dict filter $signals value output]]
    set unlaunched {}
    foreach output $outputs {
        if {$output ni $launched} { lappend unlaunched $output }
    }
    if {[llength $unlaunched]} {
        fail "$corner: [llength $unlaunched] outputs have no clock-to-output arc, such as [lindex $unlaunched 0]"
    }
    puts "$corner: clock-to-output arcs to [llength [lsort -unique $launched]] of [llength $outputs] outputs, $checks setup and hold checks"
}

# A top with the block instanced, timed at each corner
set top $views/check/handoff_top.v
file mkdir [file dirname $top]
set directions [dict create]
set bits [dict create]
foreach {name direction} $signals {
    set bus $name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend bits $bus $bit }
    dict set directions $bus $direction
}
set handle [open $top w]
puts $handle "module handoff_top ([join [dict keys $directions] {, }]);"
dict for {bus direction} $directions {
    set range ""
    if {[dict exists $bits $bus]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $bus]]:[tcl::mathfunc::min {*}[dict get $bits $bus]]\] "
    }
    puts $handle "  $direction $range$bus;"
}
puts $handle "  xhci_sched u_block ([join [lmap bus [dict keys $directions] { string cat ".$bus" "($bus)" }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design handoff_top

create_clock -name core_clk -period 7.8 [get_ports core_clk]
create_clock -name link_clk -period 8.0 [get_ports link_clk]
set_clock_groups -asynchronous -group core_clk -group link_clk
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

set figures {}
foreach corner $corners {
    set path [lindex [find_timing_paths -corner $corner -path_delay max -to [all_outputs] -group_path_count 1] 0]
    if {$path eq ""} {
        fail "$corner: no path reaches an output through the model"
        continue
    }
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    dict set figures $corner $arrival
    puts [format "%s: latest output %s at %.3f ns after the clock edge" $corner \
        [get_full_name [get_property $path endpoint]] $arrival]
}
if {[dict size $figures] == 3} {
    if {!([dict get $figures slow] > [dict get $figures typical] && [dict get $figures typical] > [dict get $figures fast])} {
        fail "the latest output does not come slow, then typical, then fast: $figures"
    }
}
finish "Liberty models"
