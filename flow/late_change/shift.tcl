# Late change, timing in scan shift

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/late_change/cone.tcl
set eco_build build/eco/$module
load_design $eco_build/final.odb
read_spef $eco_build/final.spef

# Time the new scan links and the rest of the layout in shift
set cells {}
foreach file {edit_cells.txt repair_cells.txt route_cells.txt} {
    lappend cells {*}[read_cells $eco_build/$file]
}
foreach scene {slow fast} {
    puts "shift: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_changed_cone [lsort -unique $cells]
report_worst_slack -max
report_worst_slack -min
report_tns
