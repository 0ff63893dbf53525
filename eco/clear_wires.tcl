# Takes the wires off every signal and clock net of the block in this session only, since the global router leaves
# alone any net that has wires; sets cleared to the number of nets. Sourced by eco/fresh_guides.tcl and
# scripts/grt_correlation.tcl with block set; nothing is written back to a database.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
