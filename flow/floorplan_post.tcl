# After the floorplan and before the power grid: scan replacement, then shared tie cells
set floorplan_post_dir [file dirname [info script]]
source [file join $floorplan_post_dir scan_replace.tcl]
source [file join $floorplan_post_dir tie_share.tcl]
