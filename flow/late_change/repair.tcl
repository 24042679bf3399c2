# Late change, timing repair of the changed logic

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/late_change/cone.tcl
set eco_build build/eco/$module
load_design $eco_build/place.odb
set changed [read_cells $eco_build/edit_cells.txt]

# Time the placement
estimate_parasitics -placement
puts "repair: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair slew, load, setup and hold of the changed cells and their nets
# Both modes hold scan_en constant, so the timer leaves its buffer tree out of
# slew repair, yet sign-off holds that tree to the 320 ps limit too, and the new
# registers load it. Free it for this repair and read the constraints again after.
note_masters
hold_outside $changed
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC)
# Pad only the ends under the margin, because the repair otherwise pads
# every end near it, hundreds of scan links here, and an ECO keeps its edits few.
repair_timing -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
release_outside
set repaired [legalize_changed]
write_cells $eco_build/repair_cells.txt $repaired
puts "repair: [llength $repaired] cells added or resized"

write_db $eco_build/repair.odb

# Report the repaired placement at both corners
estimate_parasitics -placement
puts "repair: after repair"
foreach scene {slow fast} {
    puts "repair: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_changed_cone [lsort -unique [concat $changed $repaired]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
