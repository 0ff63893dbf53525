# Liberty views of sign-off's slow, typical and fast corners, SRAMs included
# Sourced with project and platform set. Run-time copies stand in for two kinds of view, and a copy is written only
# when its text changes, since the flow's stages depend on the slow and fast SRAM copies.
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which stops the resizer (RSZ-0169): the copies read
# 0.064 pF.
# The standard-cell views count each sg13g2_antennanp diode as a load of fanout 1, while sign-off's fanout check
# leaves diodes out. On the base route's routed database that gave 55 nets over the limit of 8 that sign-off passes
# (up to 16, with 10 diodes on one net), and repair_design split them with buffers on the SRAM paths. The copies
# give the diode's pin a fanout load of 0.

set sram_names {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set library_copies $project/build/flow/platform
file mkdir $library_copies

proc library_copy {view copy edit} {
    set handle [open $view]
    set original [read $handle]
    close $handle
    set fixed [{*}$edit $original]
    if {$fixed eq $original} {
        error "corners: [file tail $view] has nothing to change"
    }
    set current ""
    if {[file exists $copy]} {
        set handle [open $copy]
        set current [read $handle]
        close $handle
    }
    if {$current ne $fixed} {
        set handle [open $copy w]
        puts -nonewline $handle $fixed
        close $handle
    }
    return $copy
}

proc sram_capacitance {text} {
    return [string map {{max_capacitance  : "6.4e-14"} {max_capacitance : 0.064}} $text]
}

proc diode_fanout {text} {
    set cell [string first "cell (sg13g2_antennanp)" $text]
    set pin [string first "pin (A) \{" $text $cell]
    if {$cell < 0 || $pin < 0} {
        return $text
    }
    set end [expr {$pin + [string length "pin (A) \{"]}]
    return "[string range $text 0 [expr {$end - 1}]]\n      fanout_load : 0;[string range $text $end end]"
}

define_corners slow typ fast
foreach {corner stdcell_view sram_view} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner [library_copy $platform/lib/sg13g2_stdcell_$stdcell_view.lib \
        $library_copies/sg13g2_stdcell_${stdcell_view}_diode.lib diode_fanout]
    foreach name $sram_names {
        read_liberty -corner $corner [library_copy $platform/lib/${name}_$sram_view.lib \
            $library_copies/${name}_$sram_view.lib sram_capacitance]
    }
}
