# Registers at the ports
# The registers that capture a port's input or launch a port's output, by clock: the resets are bounded by
# set_max_delay rather than a port budget, and scan_en and test_mode are held low in the functional mode, so those
# four ports are left out. Sourced by the tree step (flow/cts_post.tcl), the closure stage
# (eco/close.tcl) and make insertion-delay (scripts/insertion_delay.tcl).

# Clock pin names (STA full names) of the port registers, a list for each of core_clk and link_clk
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {scan_en test_mode core_rst_n link_rst_n}} { lappend inputs $port }
    }
    set registers [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
        [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]]
    set pins [dict create core_clk {} link_clk {}]
    foreach inst $registers {
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} continue
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} continue
        dict lappend pins [get_name [lindex $clocks 0]] [get_full_name $clock_pin]
    }
    dict for {clock names} $pins { dict set pins $clock [lsort -unique $names] }
    return $pins
}
