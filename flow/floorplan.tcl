# Floorplan stage

source flow/load.tcl
load_design ""

# Outline, macros and pin sides
source flow/$module/floorplan.tcl

# Rows, taps and power
# Row pieces under 14 um beside a macro would get no tap, so they are dropped,
# unless the level asks to keep narrower ones.
if {![info exists tap_row_min_width]} {
    set tap_row_min_width $row_min_width
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2 -row_min_width $tap_row_min_width
if {[file exists flow/$module/pdn.tcl]} {
    source flow/$module/pdn.tcl
} else {
    source flow/pdn_partition.tcl
}

# Place the pins on their edges
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Swap in scan flops
source flow/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
