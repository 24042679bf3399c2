# Late change, the top on the changed slice
#
# The top's own cells, wires and clock tree stay as signed off: the change lies
# inside the slice, whose abstract and pins it keeps. This session reads the
# signed-off top database with the changed partitions' abstracts and timing
# views, times it at one corner, and writes the top's set for the late change:
# at the slow corner its DEF, netlist, parasitics and abstract, and at every
# corner its timing view. make compares the DEF with the signed-off one, so a
# change to the top's own layout cannot pass unseen.

# Take the partitions from the folders that LEVEL_DIRS names, as level=folder,
# and from build/<level> otherwise
set block_list $::env(BLOCKS)
set dir_of {}
foreach block $block_list {
    dict set dir_of $block build/$block
}
foreach pair [expr {[info exists ::env(LEVEL_DIRS)] ? $::env(LEVEL_DIRS) : ""}] {
    lassign [split $pair =] block dir
    if {![dict exists $dir_of $block]} { error "LEVEL_DIRS names '$block', which is no partition of $::env(MODULE)" }
    dict set dir_of $block $dir
    puts "top: taking $block from $dir"
}

# Cells and macros as the flow reads them, then the partitions from their folders
set ::env(VIEW_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
set ::env(BLOCKS) {}
source flow/load.tcl
source flow/abstract.tcl
set ::env(BLOCKS) $block_list
dict for {block dir} $dir_of {
    foreach file [list $dir/$block.lef $dir/${block}_${role}.lib] {
        if {![file exists $file]} { error "top: $file is missing" }
    }
    read_lef $dir/$block.lef
    read_liberty $dir/${block}_${role}.lib
}

# The signed-off top, written to build/eco/<top> unless OUT names a folder
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/eco/$module"}]
file mkdir $out
load_design $build/final.odb

# The top's own layout, written again from the signed-off database before
# extraction, which drops the router's patches
if {$role eq "slow"} {
    write_def $out/final.def
    write_verilog $out/final.v
    write_abstract $out/$module.lef
}
if {$role eq "slow"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final.spef
}

# Timing view of the top at this corner, as flow/final_views.tcl writes it
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${module}_${role} -cell_name $module $out/${module}_${role}.lib
puts "views: mean clock arrival [mean_clock_arrival clk] at $role"

# Timing at this corner on the changed slice's views, with the port drivers
# that the views leave out
unset ::env(VIEW_WITHOUT_DRIVERS)
read_sdc $::env(SDC)
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts "top: $role setup [format %.1f [sta::worst_slack -max]] ps hold [format %.1f [sta::worst_slack -min]] ps"
