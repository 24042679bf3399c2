# Detailed placement stage

source flow/load.tcl
load_design $build/global_place.odb

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement

# Repair setup once more on the legal placement
# Legalization moves the first pass's buffers on the short input paths, such as tready into the egress FIFOs, and costs them about 10 ps.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# Report timing at placement
estimate_parasitics -placement
report_worst_slack -max > $build/place_timing.rpt
report_tns >> $build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place_timing.rpt
report_design_area
report_worst_slack -max
report_tns
