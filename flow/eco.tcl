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

proc clock_arrival {pin} {
    with_output_to_variable report [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc clock_driver {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

set mean [mean_clock_arrival clk slow]
set lateness {}
foreach inst $registers {
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
        dict set lateness $inst [expr {$arrival - $mean}]
    }
}

# Shorten the subtree of a clock gate with late registers
# A gate whose registers lie far apart gets a subtree of its own, a buffer
# under the gate and leaf buffers under that, and its far registers can arrive
# 50 ps or more after the mean. A buffer of their own fed above them would hang
# on the gate's output and slow every register behind the gate. Instead the
# gate drives its leaf buffers itself, the gate and the leaves at a larger size,
# which takes the middle buffer's delay out of every path behind it, and its
# registers stay where they are. Only the gate's own nets change, so no other
# register moves.
set gate_registers {}
dict for {inst late} $lateness {
    set cell [clock_driver [[$inst findITerm CLK] getNet]]
    while {$cell ne "NULL" && [string match BUF* [[$cell getMaster] getName]]} {
        set cell [clock_driver [[$cell findITerm A] getNet]]
    }
    if {$cell ne "NULL" && [string match ICG* [[$cell getMaster] getName]]} {
        dict lappend gate_registers $cell $inst
    }
}
set touched {}
set gated {}
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set leaf_master_large [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
dict for {gate group} $gate_registers {
    set latest [tcl::mathfunc::max {*}[lmap inst $group {dict get $lateness $inst}]]
    if {$latest < 40} {
        continue
    }
    set gated_clock [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        continue
    }
    set middle [[lindex $sinks 0] getInst]
    set middle_net [[$middle findITerm Y] getNet]
    foreach iterm [lmap iterm [$middle_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
        $iterm disconnect
        $iterm connect $gated_clock
    }
    if {[$gated_clock getWire] ne "NULL"} {
        odb::dbWire_destroy [$gated_clock getWire]
    }
    if {[$middle_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$middle_net getWire]
    }
    set master [[$gate getMaster] getName]
    $gate swapMaster $gate_master
    foreach iterm [$gated_clock getITerms] {
        set leaf [$iterm getInst]
        if {[$iterm isInputSignal] && [[$leaf getMaster] getName] in {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}} {
            $leaf swapMaster $leaf_master_large
            lappend touched [[$leaf findITerm Y] getNet]
        }
        # Move a leaf more than 50 um away halfway to the gate, so that the
        # leaf rather than the gate drives half of the long wire
        lassign [$gate getLocation] gate_x gate_y
        lassign [$leaf getLocation] leaf_x leaf_y
        if {[$iterm isInputSignal] && abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y) > 50 * $dbu} {
            $leaf setLocation [expr {($leaf_x + $gate_x) / 2}] [expr {($leaf_y + $gate_y) / 2}]
            puts "eco: [$leaf getName] moved halfway to [$gate getName]"
        }
    }
    set gated [concat $gated $group]
    puts [format "eco: %s drives the leaves of %s, sized from %s to ICGx5, for %d registers up to %.1f ps late" \
        [$gate getName] [$middle getName] $master [llength $group] $latest]
}

set late_groups {}
dict for {inst late} $lateness {
    if {$late >= 40 && $inst ni $gated} {
        set driver [clock_driver [[$inst findITerm CLK] getNet]]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            dict lappend late_groups $driver $inst
        }
    }
}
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

# Remove the clock buffers that the moves left without a load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        if {[$input getSigType] ne "CLOCK"} {
            continue
        }
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            continue
        }
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        puts "eco: [$inst getName] removed, it drove nothing"
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        set removed 1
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
