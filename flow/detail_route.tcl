# Detailed route stage

set ::clock_tree_built 1
source flow/load_corners.tcl
load_design $build/global_route.odb

# Route on the global route's guides
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
read_guides $build/global_route.guide
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(ROUTE_ARGS)

write_db $build/route.odb
write_def $build/route.def

# Count what the router left
detailed_route -check_only -output_drc $build/route_check.rpt
set report [open $build/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers violations, [check_wiring] wiring faults"
