# Late change, routing of the changed nets

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/late_change/cone.tcl
set eco_build build/eco/$module
load_design $eco_build/repair.odb
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}

proc unroute_cells {names} {
    foreach name $names {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Route the nets that the edit and repair left without wires
# The edit took the wires off every net that it joined or cut, and the nets
# of the cells that repair sized go too, since their pins may stand elsewhere.
global_route -start_incremental
unroute_cells [read_cells $eco_build/repair_cells.txt]
set rerouted [unrouted_nets]
puts "route: [llength $rerouted] nets to route"
global_route -end_incremental
detailed_route -output_drc $eco_build/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on the extracted wires, open to the cells on the rerouted nets
# A net that lost loads, or a clock leaf that gained some, can take hold
# slack from paths that the edit did not touch.
extract_parasitics -for_timing -ext_model_file $rules
puts "route: before repair"
report_worst_slack -max
report_worst_slack -min
set cone {}
foreach name $rerouted {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set cone [[$iterm getInst] getName] 1
    }
}
note_masters
global_route -start_incremental
hold_outside [dict keys $cone]
# Pad only the ends under the margin, because the repair otherwise pads
# every end near it, hundreds of scan links here, and an ECO keeps its edits few.
repair_timing -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
release_outside
set repaired [legalize_changed]
write_cells $eco_build/route_cells.txt $repaired
unroute_cells $repaired
set again [unrouted_nets]
global_route -end_incremental
detailed_route -output_drc $eco_build/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: [llength $repaired] cells added or resized after routing, [llength $again] nets routed again"

write_db $eco_build/route.odb

# Count what the router left
set missing 0
foreach name [lsort -unique [concat $rerouted $again]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        incr missing
    }
}
detailed_route -check_only -output_drc $eco_build/route_check.rpt
set report [open $eco_build/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: [llength [lsort -unique [concat $rerouted $again]]] nets routed, $missing left without wires, $markers violations, [check_wiring] wiring faults"
extract_parasitics -for_timing -ext_model_file $rules
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
