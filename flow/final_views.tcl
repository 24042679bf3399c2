# Partition views from the routed layout

# Read the constraints without port drivers, which the timing view would
# otherwise count into every arc
set ::env(VIEW_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
source flow/load.tcl
load_design $build/final.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the abstract once, with the slow view
source flow/abstract.tcl
if {$role eq "slow"} {
    write_abstract $build/$module.lef
}
write_timing_model -library_name ${module}_${role} -cell_name $module $build/${module}_${role}.lib

# Report the insertion delay for the top's balancing
report_clock_latency
puts "views: mean clock arrival [mean_clock_arrival clk] at $role"
