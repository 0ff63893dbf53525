# Hand-off SDC of one mode, or the netlists and the LEF abstract
# Usage: openroad -exit scripts/views_write.tcl, with ODB and VIEWS the hand-off folder, and either MODE (func or
# shift) with the three corners' SPEF in VIEWS and SRAM_LIBS the folder of the SRAM Liberty copies, or MODE=design
# with ABSTRACT naming the LEF to write

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set mode $::env(MODE)
set views $::env(VIEWS)

if {$mode eq "design"} {
    read_db $::env(ODB)

    # Netlists, without and with supply connections
    # The first leaves out fill and decap cells, which have no signal pin, and keeps the antenna diodes: the SPEF of
    # each corner names the diodes' pins on their nets, and with the diodes left out, as the flow's own netlist does,
    # OpenSTA found 151 drivers only partly annotated on the closed database of 56d1096. The second keeps every
    # instance, since decaps and diodes are devices that a layout-versus-schematic run will find.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $views/xhci_sched.v
    write_verilog -include_pwr_gnd $views/xhci_sched_power.v

    # Abstract
    # Every layer that holds the block's wires, Metal1 to TopMetal1, is blocked over the whole block, which leaves
    # TopMetal2 free for the chip.
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
    puts "views_write: netlists and LEF abstract written"
    exit
}

# Constraints
# The port budgets are set against the register whose clock arrives nearest the mean at every corner, which needs the
# tree and the parasitics of all three corners. write_sdc then gives that register by name, so the file reads without
# the sign-off helpers that chose it.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners stdcell {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
    sram {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
    foreach view [glob $::env(SRAM_LIBS)/*_$sram.lib] {
        read_liberty -corner $corner $view
    }
}
read_db $::env(ODB)
foreach corner $corners {
    read_spef -corner $corner $views/xhci_sched_$corner.spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $views/xhci_sched_$mode.sdc
puts "views_write: $views/xhci_sched_$mode.sdc written"
