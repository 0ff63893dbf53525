# Closure ECO on the routed base database: slew, capacitance, hold and antennas, then an incremental route
# Run through the flow's run target, with ECO_START the routed database and FLOW_VARIANT the ECO's, so that the
# flow's final report and GDS merge can follow on its 6_1_fill.odb.

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

source $project/eco/corners.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flow constraints (ECO_SDC): functional clocks with the test ports free, so that scan paths are repaired too
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $project/flow/layer_rc.tcl

# Start
# The base is counted here by its LEF class: plain CORE cells only, without fill (CORE SPACER), antenna diodes
# (CORE ANTENNACELL) or SRAMs (BLOCK).
set start_cells {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set start_cells [$inst getName] [list [$master getName] [$inst getPlacementStatus] [$inst getLocation]]
    if {[$master getType] eq "CORE"} { incr logic_cells }
}
puts "ECO start: [dict size $start_cells] instances, $logic_cells standard cells without fill, diodes and SRAMs"

# Parasitics extracted from the start by eco/extract.tcl
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_SPEF)/$corner.spef
}

proc timing_summary {label} {
    puts "ECO $label:"
    foreach corner {slow typ fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        puts [format "  %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
    }
    report_check_types -max_slew -max_capacitance -max_fanout
}
timing_summary "start, extracted"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/eco_hold_start.rpt

# SRAM diodes at the start
# The flow put a diode in front of each SRAM input and beside each gate that an SRAM drives. Edits may move a pin
# onto a new net, and its diode must follow it.
proc sram_boundary {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend pins $iterm
        }
    }
    return $pins
}
proc net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { lappend diodes [$iterm getInst] }
    }
    return $diodes
}
set sram_input_diodes {}
foreach iterm [sram_boundary] {
    if {[$iterm isInputSignal]} {
        dict set sram_input_diodes [$iterm getId] [list [$iterm getNet] [net_diodes [$iterm getNet]]]
    }
}

# Fill comes out, and is matched again after routing
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
}
puts "ECO: [llength $fillers] fill cells taken out"
# A start whose fill an earlier step took out (ECO_FILL_LIST, as eco/pause_patch.tcl writes it) gives that list instead.
if {[info exists ::env(ECO_FILL_LIST)] && $::env(ECO_FILL_LIST) ne ""} {
    set handle [open $::env(ECO_FILL_LIST)]
    foreach line [split [string trim [read $handle]] "\n"] { lappend fillers $line }
    close $handle
    puts "ECO: [llength $fillers] fill cells of the start from $::env(ECO_FILL_LIST)"
}

# Guides of a fresh global route (ECO_GUIDES)
# The incremental route below starts from the guides stored with the database. The flow's routed database (make
# close) has guides that match its cells. The closed database does not: the closure stage's own placements (its
# cells, then the antenna diodes) moved cells after their nets' guides were saved, and the detailed route followed
# the cells while the guides stayed. Started from the closed database of 56d1096, the incremental route's estimate
# missed a pin on 13 nets (EST-0026), and the resizer stopped with RSZ-0074 (no tree from the global route) in
# repair_design, on one of them and, with those 13 held dont_touch, on a fourteenth that the estimate had not
# flagged. Moving a net's cell to and fro, disconnecting and connecting a pin, and ending and starting the
# incremental route again gave none of them a new route; with no stored route loaded and placement parasitics, the
# global router's callbacks crashed in repair_timing (signal 11 in addDirtyNet). make eco therefore routes every net
# of its start globally again in a session of its own (eco/fresh_guides.tcl, on a copy without wires) and names the
# guides file here: each net's stored guides are replaced by those, which match the cells as they stand. The wires
# are the start's; only the nets that the repairs change are routed again.
if {$::env(ECO_GUIDES) ne ""} {
    set tech [[ord::get_db] getTech]
    set handle [open $::env(ECO_GUIDES)]
    set replaced {}
    set guides 0
    while {[gets $handle line] >= 0} {
        lassign $line name layer via_layer x0 y0 x1 y1 to_term
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "ECO guides: net $name not in the start" }
        if {![dict exists $replaced $name]} {
            foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
            dict set replaced $name 1
        }
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
            [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm $to_term
        incr guides
    }
    close $handle
    puts "ECO guides: [dict size $replaced] nets given $guides guides from $::env(ECO_GUIDES)"
}

# Incremental global route
source $project/eco/routing_layers.tcl
global_route -start_incremental -congestion_iterations 15 -allow_congestion

# Clock skew at the port registers
# Sign-off asks every register at a port to see its clock within 0.5 ns of their mean arrival at the slow corner (3%
# of the period, or 500 ps, whichever is larger). On the closed database of b9532db it read 0.521 ns at
# u_ready_lists.g_head[29].next_field[3] (2.161 ns against a mean of 1.640 ns), behind head 29's next gate, whose
# registers spread over about 1,000 um. A port register later than the mean by more than ECO_PORT_SKEW_AIM ns has
# its clock buffer moved up one level of the tree, onto the input net of the buffer that drove it, where that net
# has room for one more load and is driven by a buffer; the buffer's registers then skip that buffer's delay. A
# buffer moves once a round. On the build of d11d724 a leaf buffer moved for one register of its net and again for
# the next, onto the output of u_burst_scheduler.u_advance_gate (sg13g2_slgcp_1), which then drove 157 fF with a
# 0.98 ns edge; sign-off read -0.203 ns of hold and -0.470 ns of setup on that gate's registers. Both nets are routed
# again; ECO_PORT_SKEW_AIM none leaves the tree as it is. The moves come before the parasitics
# below: made after them, the next timing update stopped with EST-0104 (inconsistent parasitics state). The
# extraction read there still holds the two nets as they were, so the stage times them so until the route;
# sign-off extracts them again.
proc clock_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc pin_arrival {iterm} {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}
source $project/flow/port_registers.tcl
set arrivals [dict create core_clk {} link_clk {}]
dict for {clock names} [port_register_clock_pins] {
    foreach name $names {
        set clock_pin [get_pins $name]
        set vertex [lindex [$clock_pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} continue
        dict lappend arrivals $clock [list [expr {[$path arrival] * 1e9}] $name [sta::sta_to_db_pin $clock_pin]]
    }
}
set skew_nets {}
set moved_leaves {}
dict for {clock entries} $arrivals {
    if {$::env(ECO_PORT_SKEW_AIM) eq "none" || ![llength $entries]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
    set moved 0
    foreach entry [lsort -real -decreasing -index 0 $entries] {
        lassign $entry arrival pin_name iterm
        if {$arrival - $mean <= $::env(ECO_PORT_SKEW_AIM)} break
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
        set leaf [$driver getInst]
        set leaf_input [$leaf findITerm A]
        set feed [[$leaf_input getNet] getFirstOutput]
        if {$feed eq "NULL" || ![clock_buffer [$feed getInst]]} continue
        if {[dict exists $moved_leaves [$leaf getName]]} continue
        set upper_net [[[$feed getInst] findITerm A] getNet]
        set upper_driver [$upper_net getFirstOutput]
        if {$upper_driver eq "NULL" || ![clock_buffer [$upper_driver getInst]]} continue
        set loads 0
        foreach load [$upper_net getITerms] { if {[$load isInputSignal]} { incr loads } }
        if {$loads >= 8} continue
        set lower_net [$leaf_input getNet]
        $leaf_input disconnect
        $leaf_input connect $upper_net
        dict set skew_nets [$lower_net getName] $lower_net
        dict set skew_nets [$upper_net getName] $upper_net
        dict set moved_leaves [$leaf getName] 1
        incr moved
        puts [format "ECO port skew: %s %.3f ns after the mean of %.3f ns; %s moved from %s to %s" $pin_name \
            [expr {$arrival - $mean}] $mean [$leaf getName] [$lower_net getName] [$upper_net getName]]
    }
    puts "ECO port skew: $clock, [llength $entries] port registers, $moved clock buffers moved up"

    # Early gates
    # A clock gate whose port registers come more than ECO_PORT_SKEW_AIM ns before the mean takes its clock from
    # a later buffer of the ungated tree, the one nearest the gate whose arrival is within 0.15 ns of what the gate
    # needs and whose net has room for one more load. On the build of 562860f the tree step had put six of port
    # 0's FIFO entry gates onto link_clk's port buffer, ahead of the tree's 0.83 ns root, and sign-off read 0.794
    # ns of port skew at their registers (record Rebuild on the refill queue limit).
    set ungated {}
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || ![clock_buffer [$load getInst]]} continue
            set output [[[$load getInst] findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend ungated [$load getInst]
            lappend pending $output
        }
    }
    set moved_gates {}
    set early_free [dict create]
    set retapped 0
    foreach entry [lsort -real -increasing -index 0 $entries] {
        lassign $entry arrival pin_name iterm
        if {$mean - $arrival <= $::env(ECO_PORT_SKEW_AIM)} break
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [clock_buffer [$driver getInst]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} {
            dict lappend early_free [[$iterm getNet] getName] [list $pin_name $iterm [expr {$mean - $arrival}]]
            continue
        }
        if {[[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set gate [$driver getInst]
        if {[dict exists $moved_gates [$gate getName]]} continue
        dict set moved_gates [$gate getName] 1
        set gate_clock [$gate findITerm CLK]
        set gate_arrival [pin_arrival $gate_clock]
        set want [expr {$gate_arrival + $mean - $arrival}]
        lassign [$gate_clock getAvgXY] found gate_x gate_y
        set best ""
        foreach tap $ungated {
            set output [[$tap findITerm X] getNet]
            if {$output eq [$gate_clock getNet]} continue
            set loads 0
            foreach load [$output getITerms] { if {[$load isInputSignal]} { incr loads } }
            if {$loads >= 8} continue
            set tap_arrival [pin_arrival [$tap findITerm X]]
            if {abs($tap_arrival - $want) > 0.15} continue
            lassign [$tap getLocation] x y
            set reach [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $reach < $best_reach} {
                set best $tap
                set best_reach $reach
                set best_arrival $tap_arrival
            }
        }
        if {$best eq ""} {
            puts [format "ECO port skew: %s %.3f ns before the mean, no tap near %.3f ns for %s" $pin_name \
                [expr {$mean - $arrival}] $want [$gate getName]]
            continue
        }
        set old_net [$gate_clock getNet]
        set new_net [[$best findITerm X] getNet]
        $gate_clock disconnect
        $gate_clock connect $new_net
        dict set skew_nets [$old_net getName] $old_net
        dict set skew_nets [$new_net getName] $new_net
        incr retapped
        puts [format "ECO port skew: %s %.3f ns before the mean of %.3f ns; %s moved from %s to %s (%.3f ns, %.0f um)" \
            $pin_name [expr {$mean - $arrival}] $mean [$gate getName] [$old_net getName] [$new_net getName] \
            $best_arrival [expr {$best_reach / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
    puts "ECO port skew: $clock, $retapped early gates given a later tap"

    # Early free registers
    # A port register with no gate above it that comes more than ECO_PORT_SKEW_AIM ns before the mean gets a chain
    # of CTS_PORT_DELAY_BUFFER cells in front of it, one for each ECO_PORT_DELAY_STAGE ns that it is early, shared by
    # the early free port registers of its net. The tree step gives such registers their chains against its
    # placement estimate (flow/cts_post.tcl); this step follows the extracted arrivals.
    set delay_cells 0
    dict for {net_name group} $early_free {
        set early [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group])}]
        set cells [expr {max(1, round($early / $::env(ECO_PORT_DELAY_STAGE)))}]
        set xs {}
        set ys {}
        foreach entry $group {
            lassign [[lindex $entry 1] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
        set loads [get_pins [lmap entry $group { lindex $entry 0 }]]
        for {set cell 0} {$cell < $cells} {incr cell} {
            set name eco_port_delay_[incr delay_cells]
            insert_buffer -buffer_cell $::env(CTS_PORT_DELAY_BUFFER) -load_pins $loads -buffer_name $name \
                -net_name ${name}_net -location $location
        }
        puts [format "ECO port skew: %d free port registers of %s %.3f ns before the mean of %.3f ns, %d cells in front" \
            [llength $group] $net_name $early $mean $cells]
    }
    puts "ECO port skew: $clock, $delay_cells delay cells in front of early free port registers"
}

# Parasitics of the nets that the repairs change
# With only the extracted parasitics read, the resizer had none for the nets it made or changed (EST-0027): in the
# record First closure stage it timed them as wires of no length, put in sg13g2_buf_1 fanout buffers, and setup read
# -0.261 ns in the stage against -1.168 ns at sign-off. The global route's estimate is made the resizer's source, so
# that each changed net is routed again globally and estimated, and the extracted values are then read back over the
# estimate for every net that the repairs leave alone.
estimate_parasitics -global_routing
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_SPEF)/$corner.spef
}
timing_summary "global-route estimate for changed nets, extracted for the rest"

# Slew and capacitance
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
timing_summary "after slew and capacitance repair"

# Setup, with ECO_SETUP_MARGIN in hand: sizing and buffering of the data paths only. repair_timing leaves the clock
# nets and their cells alone; no buffer is taken out and no gate copied, so that every change is a cell added or
# resized, or moved by legalization. It runs in the functional mode as sign-off times it, with scan_en and test_mode
# held at 0 as in constraints/func.sdc: with them free, as the flow's constraints leave them for hold, the scan-enable
# net read as 10,464 setup misses down to -1.71 ns on a dry run of this stage on a global-route database.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
timing_summary "in the functional mode"

# Weak drivers of long nets on the failing paths (ECO_LONG_NET_CAP, none to skip)
# On the closed database of 56d1096 at 7.5 ns, the worst path (action_pending to s2_grant) spent 0.74 ns in an
# sg13g2_a22oi_1 driving 64 fF with a 0.86 ns edge, and 0.51 ns in an sg13g2_o21ai_1 driving 56 fF; repair_timing
# did not buffer either net, and its pin swaps and upsized loads made the path 0.09 ns worse once routed and
# extracted (the record First timing ECO round). Before repair_timing, each stage of a path under ECO_SETUP_MARGIN
# at the slow corner whose driver sees more than ECO_LONG_NET_CAP pF with an output edge over ECO_LONG_NET_SLEW ns
# gets an sg13g2_buf_8 at the driver's output pin, which takes over every load of the net. Sign-off's path report
# (fields fanout, cap and slew) gives the stages.
set long_net_buffers 0
if {$::env(ECO_LONG_NET_CAP) ne "none"} {
    set stages {}
    # The endpoints are named first: each report_checks is a search of its own, which frees the paths found before.
    set endpoints [lmap path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
                                  -group_path_count 200 -endpoint_path_count 1] {
        get_full_name [get_property $path endpoint]
    }]
    foreach endpoint $endpoints {
        sta::redirect_string_begin
        report_checks -path_delay max -scenes slow -to [get_pins $endpoint] -format full \
            -fields {fanout cap slew} -digits 3
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {![regexp {^\s*\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.-]+\s+[\d.-]+\s+[v^]\s+(\S+)\s+\((\S+)\)} \
                    $line -> cap slew pin cell]} continue
            if {$cap > $::env(ECO_LONG_NET_CAP) && $slew > $::env(ECO_LONG_NET_SLEW)} {
                dict set stages $pin [list $cap $slew $cell]
            }
        }
    }
    dict for {pin_name stage} $stages {
        lassign $stage cap slew cell
        set driver [get_pins $pin_name]
        if {[get_property $driver direction] ne "output"} continue
        set net [get_nets -of_objects $driver]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        set name eco_long_net_[incr long_net_buffers]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts [format "ECO long net: %s (%s) drove %.3f pF with a %.3f ns edge; %s takes its %d loads" \
            $pin_name $cell $cap $slew $name [llength $loads]]
    }
    timing_summary "after $long_net_buffers buffers on long nets"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_SETUP_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_MAX_PASSES) -skip_buffer_removal -skip_gate_cloning -skip_vt_swap -verbose
timing_summary "after setup repair, functional mode"
unset_case_analysis $test_ports
timing_summary "after setup repair, test ports free"

# Hold at every corner
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
timing_summary "after hold repair"

# Hold the repair left
# repair_timing stops on endpoints whose setup side has no room (RSZ-0064). Hold is needed at any clock, so each
# such endpoint gets a delay cell in front of it, and a longer one in the next round if that was not enough.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set forced 0
set hold_floor $::env(ECO_FORCED_HOLD_MARGIN)
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set endpoints {}
    foreach corner {slow typ fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_floor \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            if {![dict exists $endpoints $pin]} {
                dict set endpoints $pin [get_property $path slack]
            }
        }
    }
    puts "ECO hold round $round: [dict size $endpoints] endpoints below [expr {$hold_floor * 1000}] ps"
    if {![dict size $endpoints]} break
    dict for {pin slack} $endpoints {
        set load [get_pins -quiet $pin]
        if {![llength $load]} {
            puts "  $pin [format %.3f $slack]: an output port, left"
            continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
        set driver_inst ""
        set step -1
        if {[llength $driver]} {
            set driver_inst [get_cells -of_objects $driver]
            set step [lsearch -exact $delay_cells [get_property [get_lib_cells -of_objects $driver_inst] name]]
        }
        if {$step >= 0 && $step < [llength $delay_cells] - 1 && [string match eco_hold_* [get_full_name $driver_inst]]} {
            replace_cell $driver_inst [lindex $delay_cells [expr {$step + 1}]]
            puts "  $pin [format %.3f $slack]: [get_full_name $driver_inst] to [lindex $delay_cells [expr {$step + 1}]]"
        } else {
            set name eco_hold_[incr forced]
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load -buffer_name $name \
                -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            puts "  $pin [format %.3f $slack]: $name ([lindex $delay_cells 0])"
        }
    }
    timing_summary "after hold round $round"
}

# Slew the repairs left
# repair_design leaves some SRAM inputs over their 0.6 ns limit, on long channel nets and behind delay cells, whose
# output edges are slow. Each input that is still over its limit gets a buffer right in front of it.
report_check_types -max_slew -violators > $reports/eco_slew_left.rpt
set handle [open $reports/eco_slew_left.rpt]
set slew_report [split [read $handle] "\n"]
close $handle
set slew_buffers 0
foreach line $slew_report {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        puts "  $name: not an input, left"
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name eco_slew_[incr slew_buffers] \
        -net_name eco_slew_[set slew_buffers]_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "  $name: eco_slew_$slew_buffers"
}
puts "ECO slew: $slew_buffers buffers in front of inputs over their limit"
timing_summary "after the slew buffers"

# SRAM diodes after the edits
# An SRAM input that left its net for one without a diode takes along the nearest of the diodes that its old net
# had, or a new one where none is left. A gate that an SRAM now drives for the first time gets a diode of its own beside it.
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
        "eco_sram_antenna_[incr ::diodes_added]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
set diodes_moved 0
set ::diodes_added 0
set claimed {}
foreach iterm [sram_boundary] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
        lassign [dict get $sram_input_diodes [$iterm getId]] start_net start_diodes
        if {$net eq $start_net || [llength [net_diodes $net]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest ""
        foreach diode $start_diodes {
            if {[dict exists $claimed [$diode getName]]} continue
            set distance [expr {abs([lindex [$diode getLocation] 0] - $pin_x)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $diode
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            add_diode $net $pin_x $pin_y
            continue
        }
        dict set claimed [$nearest getName] 1
        [$nearest findITerm A] disconnect
        [$nearest findITerm A] connect $net
        incr diodes_moved
    } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            add_diode $net {*}[$inst getLocation]
        }
    }
}
puts "ECO SRAM diodes: $diodes_moved moved to the new net of their SRAM input, $::diodes_added added"
global_connect

# Changes against the start: cells added (fill aside), and cells of the start with another master
proc eco_changes {} {
    global start_cells
    set added {}
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} { lappend added $inst }
        } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    return [list $added $resized]
}

# Placement
# Cells of the base that were not resized are locked, so that only new and resized cells move.
lassign [eco_changes] added resized
set free {}
foreach inst [concat $added $resized] {
    dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Every net on a new, resized or moved cell loses its wires, so the detailed router builds them again.
set touched {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
# So do the clock nets of the port-register moves.
dict for {name net} $skew_nets { dict set touched $name $net }
# So does every signal net that the start's last detailed route left in a violation (ECO_DRC_REPORT), so that the
# router builds it again among the rest.
set drc_nets 0
if {$::env(ECO_DRC_REPORT) ne ""} {
    set handle [open $::env(ECO_DRC_REPORT)]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
            dict set touched [$net getName] $net
            incr drc_nets
        }
    }
    close $handle
}
puts "ECO: $drc_nets nets from the start's routing violations"
set clock_nets 0
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -congestion_iterations 15 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Detailed route, then antennas
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log {*}$::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $reports/eco_antennas_$round.log]
    puts "ECO antenna round $round: $violations nets over the ratio"
    if {!$violations} break
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    # The repair routes its diodes' nets globally again and saves their guides marked congested where the stage's
    # incremental route left overflow, which the detailed route then refuses: on the builds of 1304acb and 584ff8a
    # the route after the diodes of 63 antenna nets stopped with DRT-0352 ("Input route guides are congested"),
    # where the route before, on the incremental route's own guides, had ended with 0 violations. Setting
    # grt::set_allow_congestion before the repair did not stop the mark (584ff8a). The stage's incremental routes
    # allow congestion, so the marked guides are made again unmarked, and counted.
    set marked {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} { lappend marked [list $net $guide] }
        }
    }
    foreach entry $marked {
        lassign $entry net guide
        set box [$guide getBox]
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] \
            [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
    }
    puts "ECO antenna round $round: [llength $marked] guides marked congested by the repair's route, made again unmarked"
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

# Fill
# New fill goes into every gap, and each new fill cell that stands exactly where one of the base's stood, with its
# master, takes that cell's name again, so that untouched rows keep the base's fill.
set base_fill {}
foreach filler $fillers {
    lassign $filler name master x y
    dict set base_fill "$master $x $y" $name
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set restored 0
set new_fill 0
foreach inst [$block getInsts] {
    if {![string match ECO_FILLER_* [$inst getName]]} continue
    set key "[[$inst getMaster] getName] [$inst getLocation]"
    if {[dict exists $base_fill $key]} {
        $inst rename [dict get $base_fill $key]
        incr restored
    } else {
        incr new_fill
    }
}
puts "ECO fill: $restored of [llength $fillers] base fill cells in their place, $new_fill new"
global_connect
check_placement -verbose

# Changes in all
lassign [eco_changes] added resized
set moved {}
foreach inst [concat $added $resized] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 2] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set handle [open $reports/eco_changes.txt w]
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
    puts $handle "resized [$inst getName] [lindex [dict get $start_cells [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach inst $moved {
    puts $handle "moved [$inst getName]"
}
close $handle
set added_by_master {}
foreach inst $added {
    dict incr added_by_master [[$inst getMaster] getName]
}
puts "ECO changes: [llength $added] cells added, [llength $resized] resized, [llength $moved] of them moved"
dict for {master count} $added_by_master {
    puts "  added $master: $count"
}
set changed [expr {[llength $added] + [llength $resized] + [llength $moved]}]
puts "ECO changed share: [format %.2f [expr {100.0 * $changed / $logic_cells}]]% of $logic_cells standard cells"

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
report_design_area
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
