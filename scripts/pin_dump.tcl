# Block pins of a database with the cell pins on their nets, as plain lines for scripts/pins.py
# Usage: openroad -exit scripts/pin_dump.tcl, with ODB naming the database and DUMP the output file

read_db $::env(ODB)
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP) w]

proc microns {box} {
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
        [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

# The database is named with its flow variant's folder, such as closed/6_final.odb
puts $out "database [file tail [file dirname [file normalize $::env(ODB)]]]/[file tail $::env(ODB)]"
puts $out "die [microns [$block getDieArea]]"
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $out "port $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "shape $name [[$box getTechLayer] getName] [microns $box]"
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        puts $out "cell $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }

    # Routed metal on the port's net, by layer
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set areas [dict create]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $areas $layer]} { dict set areas $layer 0.0 }
            dict set areas $layer [expr {[dict get $areas $layer] + [$shape getDX] / $um * [$shape getDY] / $um}]
        }
    }
    dict for {layer area} $areas {
        puts $out [format "metal %s %s %.4f" $name $layer $area]
    }
}
close $out
