# Late change, partition views from the routed layout

# Read the constraints without port drivers, which the timing view would
# otherwise count into every arc
set ::env(VIEW_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
source flow/load.tcl
set eco_build build/eco/$module
load_design $eco_build/final.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the abstract once, with the slow view
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $eco_build/$module.lef
}
write_timing_model -library_name ${module}_${role} -cell_name $module $eco_build/${module}_${role}.lib

# Report the insertion delay for the top's balancing
report_clock_latency
puts "views: mean clock arrival [mean_clock_arrival clk] at $role"
