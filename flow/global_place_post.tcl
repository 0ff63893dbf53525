# After global placement: SRAM tie cells and read capture flops first, then the scan chains through the final positions
source $::env(TIE_PLACE_TCL)
source $::env(CAPTURE_PLACE_TCL)
source $::env(SCAN_STITCH_TCL)
