# Global placement stage

source flow/load.tcl
load_design $build/floorplan.odb

# Place once for the scan order, then stitch and place again
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Add spare cells beside the logic that the level names for them
if {[info exists ::env(SPARES_NEAR)] && $::env(SPARES_NEAR) ne ""} {
    source flow/spares.tcl
}

write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
