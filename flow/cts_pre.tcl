# Before the tree: clock wires of the clock layers, the tree builder's settings, a buffer at each clock port, and
# the SRAM clock pins off

# The platform estimates clock wires with Metal2's resistance (2.5 ohm/um), and the tree builder sizes its stages
# from that. The router gives clock nets Metal4 and Metal5 (0.63 and 0.68 ohm/um), so the tree is built, and timed
# until global routing, with those layers' values at the slow corner's capacitance.
set_wire_rc -clock -layers {Metal4 Metal5}

# The clock gates are the sinks of a tree of their own. Left to itself, the tree builder let a leaf buffer drive
# four gates up to 1,569 um apart. Its delay buffers, which pad every branch to the latest one, are left out: the
# gates are hung on the tree by their target latency after it is built.
set_cts_config -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)

# Clock port buffers
# The port's driver reached the tree's first buffer over 1,070 um of wire, 0.23 ns and a slew of 350 ps at the
# slow corner. A strong buffer at the pin drives that wire instead, and the tree is built below it.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
foreach clock_name {core_clk link_clk} {
    set port [$block findBTerm $clock_name]
    set net [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $margin)}]
    set buffer [odb::dbInst_create $block $port_buffer "clock_port_buffer_$clock_name"]
    set tree_net [odb::dbNet_create $block "clock_port_net_$clock_name"]
    $tree_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tree_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tree_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock ports: %s buffered at (%.1f, %.1f)" $clock_name \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Clock gates at their registers
# The tree builder moves a gate to the centre of its registers only when the gate hangs on a clock's root net, which
# behind the port buffer it no longer does. A trial tree then left a gate's weak output driving 909 um of wire to its
# subtree's first buffer (0.69 ns, 790 ps of slew at the slow corner), so each gate is moved here instead.
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "Clock gates: $moved moved to the centre of their registers"

source $::env(SRAM_CLOCK_DETACH_TCL)
