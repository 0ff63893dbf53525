# Liberty views of sign-off's slow, typical and fast corners, SRAMs included
# Sourced with project and platform set. The views are the flow's run-time copies (flow/library_copy.py): the SRAM
# views with A_DOUT's capacitance limit in pF, and the standard-cell views with the antenna diode's pin at a fanout
# load of 0, as sign-off's fanout check leaves diodes out. On the base route's routed database OpenROAD counted 55
# nets over the limit of 8 with the diodes (up to 16, 10 of them diodes) where sign-off counted none, and
# repair_design split them with buffers on the SRAM paths.

set sram_names {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set library_copies $project/build/flow/platform

define_corners slow typ fast
foreach {corner stdcell_view sram_view} {
    slow slow_1p08V_125C slow_1p08V_125C
    typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    set copy $library_copies/sg13g2_stdcell_${stdcell_view}_diode.lib
    exec python3 $project/flow/library_copy.py diode $platform/lib/sg13g2_stdcell_$stdcell_view.lib $copy
    read_liberty -corner $corner $copy
    foreach name $sram_names {
        set copy $library_copies/${name}_$sram_view.lib
        exec python3 $project/flow/library_copy.py sram $platform/lib/${name}_$sram_view.lib $copy
        read_liberty -corner $corner $copy
    }
}
