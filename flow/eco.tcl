# Timing ECO on the routed layout

set ::clock_tree_built 1
source flow/load_corners.tcl
load_design $build/route.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set rules $platform/rcx_patterns.rules

# Time the extracted routes
extract_parasitics -for_timing -ext_model_file $rules
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Edit the routed layout
global_route -start_incremental

# Give late registers a leaf buffer of their own
# Routing leaves a few far registers of a leaf net late, and sign-off wants
# each port register within 5% of the period of the mean clock arrival. The
# registers that come over 40 ps after the mean at the slow corner move to a
# new buffer among them, fed two levels above their old leaf buffer.
# They are all picked before the first move, which changes the other arrivals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
foreach inst [$block getInsts] {
    if {[string match {[SD]DF*} [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend registers $inst
    }
}
set mean [mean_clock_arrival clk slow]
set late_groups {}
foreach inst $registers {
    with_output_to_variable report [list report_arrival -scene slow -digits 3 [get_pins [$inst getName]/CLK]]
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late] && ($early + $late) / 2 - $mean >= 40} {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict lappend late_groups [$driver getInst] $inst
        }
    }
}
set touched {}
set index 0
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
dict for {leaf group} $late_groups {
    set parent [[$leaf findITerm A] getNet]
    set upper [$parent getFirstOutput]
    if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set parent [[[$upper getInst] findITerm A] getNet]
    }
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_$index]
    set net [odb::dbNet_create $block clknet_eco_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend touched [[$leaf findITerm Y] getNet] $parent
    foreach inst $group {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
    puts "eco: [llength $group] late registers of [$leaf getName] moved to clkbuf_eco_$index"
    incr index
}

# Size up the leaf buffers whose registers see slow clock edges
# Sizing starts at 58 ps at the slow corner, which is about 52 ps at the
# typical one, where sign-off allows 60.
set larger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sized {}
foreach inst $registers {
    if {[get_property [get_pins [$inst getName]/CLK] slew_max_rise] < 58} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $sized} {
        continue
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {[dict exists $larger $master]} {
        $buffer swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        lappend sized [$buffer getName]
        lappend touched $net [[$buffer findITerm A] getNet]
        puts "eco: [$buffer getName] sized from $master to [dict get $larger $master]"
    }
}

# Route the changed clock nets afresh
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Mend slew and load with a margin, then route the changes
# Both modes hold scan_en constant, so the timer leaves its buffer tree out of
# slew repair, yet sign-off holds that tree to the 320 ps limit too. Free it
# for this repair and read the constraints again after.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC)
global_connect
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt
extract_parasitics -for_timing -ext_model_file $rules

# Repair on extracted wires, then route the changes
if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
} else {
    global_route -start_incremental
    repair_timing -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt
}

write_db $build/eco.odb
write_def $build/eco.def

# Count what the router left and time the result
detailed_route -check_only -output_drc $build/eco_check.rpt
set report [open $build/eco_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $markers violations, [check_wiring] wiring faults"
extract_parasitics -for_timing -ext_model_file $rules
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
