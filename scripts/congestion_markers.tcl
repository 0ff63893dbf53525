# Global-route congestion that a database keeps: the markers of its last global route (category 'Global route'),
# each with its gcell, overflow and the SRAMs beside it
# Usage: openroad -exit scripts/congestion_markers.tcl, with ODB. It fails on a database without that category,
# since a database routed without congestion keeps none, and prints 'congestion: none' only when the category is
# there and empty.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc um {value} {
    return [format %.1f [expr {$value / $::dbu}]]
}

# Distance from a box to a macro's outline, zero where they overlap
proc gap {box inst} {
    set other [$inst getBBox]
    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
    return [expr {hypot($dx, $dy)}]
}

set category ""
foreach candidate [$block getMarkerCategories] {
    if {[$candidate getName] eq "Global route"} {
        set category $candidate
    }
}
if {$category eq ""} {
    puts "FAIL: no marker category 'Global route' in $::env(ODB)"
    exit 1
}
set count 0
foreach sub [$category getMarkerCategories] {
    foreach marker [$sub getMarkers] {
        incr count
        set box [$marker getBBox]
        set near {}
        foreach inst $macros {
            lappend near [list [gap $box $inst] [$inst getName]]
        }
        set near [lrange [lsort -real -index 0 $near] 0 1]
        set beside [join [lmap item $near {format "%s at %.1f um" [lindex $item 1] [expr {[lindex $item 0] / $dbu}]}] ", "]
        puts "congestion: [$sub getName] ([um [$box xMin]] [um [$box yMin]])-([um [$box xMax]] [um [$box yMax]]) um,\
[$marker getComment]; nearest SRAMs: $beside"
    }
}
if {$count == 0} {
    puts "congestion: none"
}
