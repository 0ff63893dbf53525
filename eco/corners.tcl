# Liberty views of sign-off's slow, typical and fast corners, SRAMs included
# Sourced with project and platform set. The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which stops
# the resizer (RSZ-0169), so run-time copies with 0.064 pF are read, as in the flow. A copy is written only when its
# text changes, since the flow's stages depend on the slow and fast copies.

set sram_names {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set library_copies $project/build/flow/platform
file mkdir $library_copies

define_corners slow typ fast
foreach {corner stdcell_view sram_view} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell_view.lib
    foreach name $sram_names {
        set handle [open $platform/lib/${name}_$sram_view.lib]
        set original [read $handle]
        close $handle
        set fixed [string map {{max_capacitance  : "6.4e-14"} {max_capacitance : 0.064}} $original]
        if {$fixed eq $original} {
            error "corners: no A_DOUT capacitance limit to replace in ${name}_$sram_view.lib"
        }
        set copy $library_copies/${name}_$sram_view.lib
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
        read_liberty -corner $corner $copy
    }
}
