# Late change, finishing stage

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/late_change/cone.tcl
set eco_build build/eco/$module
load_design $eco_build/route.odb

# Fill the rows with plain fillers, as the main flow does
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the results before extraction, which drops the router's patches
write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/final.spef
read_spef $eco_build/final.spef
puts "finish: extracted"
report_clock_skew
report_clock_skew -hold
foreach scene {slow fast} {
    puts "finish: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
    report_clock_latency -scenes $scene
}

# Time the changed logic on its own
set cells {}
foreach file {edit_cells.txt repair_cells.txt route_cells.txt} {
    lappend cells {*}[read_cells $eco_build/$file]
}
report_changed_cone [lsort -unique $cells]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Check slew and load on the scan enable tree too, which sign-off limits
unset_case_analysis [get_ports scan_en]
puts "finish: limits with scan_en free"
report_check_types -max_slew -max_capacitance -violators
