# SRAM clock pins off the clock nets before the tree is built
# The tree builder puts the SRAMs on its macro tree and balances that against the registers, which clocked a bank
# later than its own capture flops. Each A_CLK is taken off here, its net kept in a property, and the post-CTS hook
# hangs it on the built tree at the point that the read path and the input hold want.

set block [ord::get_db_block]
set detached 0
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "sram_clock_detach: [$inst getName] has no connected A_CLK"
    }
    odb::dbStringProperty_create $inst sram_clock_net [[$clock_pin getNet] getName]
    $clock_pin disconnect
    incr detached
}
if {$detached == 0 || $detached != $macros} {
    error "sram_clock_detach: $detached A_CLK pins detached of $macros macros"
}
puts "SRAM clocks: $detached A_CLK pins detached before the tree"
