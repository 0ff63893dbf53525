# Supply wiring of the ECO's database against the base's, shape by shape
# Reads BASE and ECO. Frozen layers cover TopMetal1 only, and the Metal1 rails and Metal5 stripes share their
# layers with signals, so the whole grid of every supply net is compared here.

proc supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        if {[$net getWire] ne "NULL"} {
            lappend shapes "[$net getName] routed wire of [[$net getWire] getLength] dbu"
        }
    }
    return [lsort $shapes]
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)
set base [supply_shapes [[$base_db getChip] getBlock]]
read_db $::env(ECO)
set eco [supply_shapes [ord::get_db_block]]

set missing {}
set extra {}
foreach shape $base {
    if {[lsearch -sorted -exact $eco $shape] < 0} { lappend missing $shape }
}
foreach shape $eco {
    if {[lsearch -sorted -exact $base $shape] < 0} { lappend extra $shape }
}
foreach shape [lrange $missing 0 19] {
    puts "supply-wires: missing $shape"
}
foreach shape [lrange $extra 0 19] {
    puts "supply-wires: added $shape"
}
if {![llength $base]} {
    puts "FAIL: the base has no supply wiring"
    exit 1
}
if {[llength $missing] || [llength $extra]} {
    puts "FAIL: [llength $missing] supply shapes of the base missing, [llength $extra] added, of [llength $base]"
    exit 1
}
puts "ok: [llength $base] supply shapes equal"
