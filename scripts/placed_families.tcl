# Worst setup path of each endpoint family of the placed database: slack, cells and logic depth

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [glob build/flow/platform/*_slow_1p08V_125C.lib] {
    read_liberty $view
}
read_db $results/3_place.odb
read_sdc constraints/func.sdc
set ::env(PLATFORM_DIR) $platform
source flow/layer_rc.tcl
estimate_parasitics -placement

# Families of the setup report of the record First sign-off run, by start and end registers
# An empty list stands for every register.
set families {
    s2_compare   {}
                 {u_burst_scheduler.s2_exceeded* u_burst_scheduler.s2_covered*}
    host_credits {u_completion_intake.host_*}
                 {}
    s2_other     {}
                 {u_burst_scheduler.s2_* u_burst_scheduler.action_select*}
    c3_c4_words  {}
                 {u_context_pipe.a4_base* u_context_pipe.a3_hold_word* u_context_pipe.b4_base* u_context_pipe.b3_hold_word*}
    c5_room      {}
                 {u_context_pipe.c5_at_least* u_context_pipe.c5_hits_*}
    list_heads   {}
                 {u_ready_lists.g_head*}
    patch_gates  {}
                 {u_context_pipe.g_patch*u_patch_gate*}
    tracker      {}
                 {g_tracker*}
    arbiter      {}
                 {u_event_arbiter.*}
}

# Logic depth leaves out the buffers that placement inserted.
set placement_buffer {^(place|fanout|rebuffer|split|wire|max_cap|max_length|load_slew|input|output)[0-9]}

puts [format "%-13s %8s %6s %6s  %s" family slack cells logic "startpoint -> endpoint"]
foreach {name starts ends} $families {
    set pins {}
    foreach pattern $ends {
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ni {CLK SCE SCD RESET_B SET_B}} {
                    lappend pins $pin
                }
            }
        }
    }
    set range {}
    if {[llength $starts] > 0} {
        lappend range -from [get_cells $starts]
    }
    if {[llength $ends] > 0} {
        if {[llength $pins] == 0} {
            puts [format "%-13s no endpoints" $name]
            continue
        }
        lappend range -to $pins
    }
    set paths [find_timing_paths -path_delay max {*}$range -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-13s no path" $name]
        continue
    }
    set path [lindex $paths 0]
    set cells 0
    set logic 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        if {![regexp $placement_buffer [get_property $cell name]]} {
            incr logic
        }
    }
    puts [format "%-13s %8.2f %6d %6d  %s -> %s" $name [get_property $path slack] $cells $logic \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
