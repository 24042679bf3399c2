# Global route stage

set ::clock_tree_built 1
source flow/load_corners.tcl
load_design $build/cts.odb

# Route on the level's layers, keeping capacity in hand for detailed routing
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# Repair timing on the routes, then route the changes again
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min
repair_design
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}
repair_timing -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
global_connect
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# Check antennas
# The kit's technology LEF has no antenna rules, so this finds nothing to repair.
check_antennas

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide

# Report timing on the routes
estimate_parasitics -global_routing
puts "global_route: after repair"
report_clock_skew
report_clock_latency
foreach scene {slow fast} {
    puts "global_route: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
