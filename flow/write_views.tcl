# Partition views for the top

# Read the constraints without port drivers, which the timing view would
# otherwise count into every arc
set ::env(VIEW_WITHOUT_DRIVERS) 1
source flow/load.tcl
load_design $build/place.odb
estimate_parasitics -placement

# Write the abstract once, with the slow view
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$module.lef
}
write_timing_model -library_name ${module}_${role} -cell_name $module $build/${module}_${role}.lib
