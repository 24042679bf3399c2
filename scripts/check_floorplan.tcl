# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
set module   $::env(MODULE)
set stage    $::env(STAGE)
source flow/outline.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach block_name $::env(BLOCKS) {
    read_lef build/$block_name/$block_name.lef
}
read_def build/$module/$stage.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Apply a deliberate fault for the check's own test
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    puts "check: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} {
    puts "pass: $message"
}
proc um {value} {
    return [expr {$value / $::dbu}]
}

# Take the core as the extent of the rows and macros, since a DEF holds no core box
set die [$block getDieArea]
set extent {}
foreach row [$block getRows] {
    lappend extent [$row getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend extent [$inst getBBox]
    }
}
set first [lindex $extent 0]
lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] core_left core_bottom core_right core_top
foreach box $extent {
    set core_left [expr {min($core_left, [$box xMin])}]
    set core_bottom [expr {min($core_bottom, [$box yMin])}]
    set core_right [expr {max($core_right, [$box xMax])}]
    set core_top [expr {max($core_top, [$box yMax])}]
}
set core [odb::new_Rect $core_left $core_bottom $core_right $core_top]
set partition [expr {$module ne "impairment_engine"}]

# Utilization of cells, taps and macros over the core
# Fillers are left out, since a routed level has every row filled.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$partition && ($utilization < 47.0 || $utilization > 57.0)} {
    fail "$message, outside 47% to 57%"
} else {
    pass $message
}

# Routing layers from the flow's settings, and the layers in use
set expected_top [expr {$partition ? "M6" : "M7"}]
# The flow passes a level's layers in ROUTING_LAYERS, or its floorplan names them.
set settings [read [open flow/$module/floorplan.tcl]]
if {[info exists ::env(ROUTING_LAYERS)] && $::env(ROUTING_LAYERS) ne ""} {
    set settings "set_routing_layers -signal $::env(ROUTING_LAYERS)"
}
if {![regexp -line {^set_routing_layers -signal M([0-9])-M([0-9])} $settings -> low high]} {
    fail "flow/$module/floorplan.tcl sets no signal routing layers"
} elseif {"M$high" ne $expected_top} {
    fail "signal routing reaches M$high, the limit is $expected_top"
} else {
    pass "signal routing on M$low to M$high"
}
set top_level [string range $expected_top 1 end]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M([0-9])$} $layer -> level] && $level > $top_level && $partition} {
                fail "pin [$term getName] is on $layer"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
if {$partition} {
    foreach layer $supply_layers {
        if {[regexp {^M([0-9])$} $layer -> level] && $level > 6} {
            fail "partition supply on $layer"
        }
    }
    if {"M6" ni $supply_layers} {
        fail "partition has no M6 supply for the top to reach"
    }
} elseif {"M8" ni $supply_layers || "M9" ni $supply_layers} {
    fail "top supply lacks M8 or M9 straps"
}
pass "supply layers [join $supply_layers { }]"

# Each SRAM faces a logic channel with its pin edge
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![string match fakeram* $master_name]} {
        continue
    }
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    switch $orientation {
        R0 {set probe [list [expr {[$box xMin] - round(4 * $dbu)}] [$box xMin]]}
        MY {set probe [list [$box xMax] [expr {[$box xMax] + round(4 * $dbu)}]]}
        default {
            fail "[$inst getName] is turned $orientation, so its pins leave the west or east edge"
            continue
        }
    }
    lassign $probe probe_left probe_right
    if {$probe_left < [$core xMin] || $probe_right > [$core xMax]} {
        fail "[$inst getName] faces the core edge"
        continue
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $probe_right && $probe_left < [$other_box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            fail "[$inst getName] ($orientation) faces [$other getName], not a logic channel"
        }
    }
}
pass "[llength $macros] macros checked for orientation"

# Pin sides
proc side_of {term} {
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge 100
    if {$x - [$die xMin] < $edge} { return [list west $x $y] }
    if {[$die xMax] - $x < $edge} { return [list east $x $y] }
    if {$y - [$die yMin] < $edge} { return [list south $x $y] }
    if {[$die yMax] - $y < $edge} { return [list north $x $y] }
    return [list inside $x $y]
}
proc expected_side {name} {
    switch $::module {
        impairment_slice {
            return [expr {[string match rx_* $name] ? "west" : "east"}]
        }
        release_scheduler {
            return west
        }
        default {
            if {[string match rx* $name]} { return west }
            if {[string match tx* $name]} { return east }
            return south
        }
    }
}
set wrong 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || [llength [$term getBPins]] == 0} {
        continue
    }
    lassign [side_of $term] side x y
    dict set pin_places $name [list $side $x $y]
    set expected [expected_side $name]
    if {$side ne $expected} {
        if {$wrong < 10} {
            fail "pin $name is on the $side edge, expected $expected"
        }
        incr wrong
    }
}
if {$wrong > 0} {
    fail "$wrong pins on the wrong edge"
} else {
    pass "pin sides"
}

# Clock pin at the middle of the east edge of a slice, facing the trunk elsewhere
lassign [dict get $pin_places clk] side x y
if {$module eq "impairment_slice" && abs([um $y] - [um [$die dy]] / 2) > 2.0} {
    fail "slice clock pin at y [format %.1f [um $y]], not at the middle of the east edge"
}
if {$module eq "release_scheduler" && abs([um $y] - [um [$die dy]] / 2) > 2.0} {
    fail "scheduler clock pin at y [format %.1f [um $y]], not at the middle of the west edge"
}

# Scheduler ports from south to north
if {$module eq "release_scheduler"} {
    set port_buses {desc_valid desc_slot desc_cell desc_length desc_flow desc_free desc_fifo_credit desc_entry_credit
                    grant_valid grant_cell grant_length grant_flow grant_free grant_credit}
    foreach name [dict keys $pin_places] {
        if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit] && $bus in $port_buses} {
            dict lappend bus_bits $bus $bit
        }
    }
    set port_low {}
    set port_high {}
    foreach name [dict keys $pin_places] {
        if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit] && $bus in $port_buses} {
            set port [expr {$bit / ([llength [dict get $bus_bits $bus]] / 4)}]
            set y [lindex [dict get $pin_places $name] 2]
            if {![dict exists $port_low $port] || $y < [dict get $port_low $port]} { dict set port_low $port $y }
            if {![dict exists $port_high $port] || $y > [dict get $port_high $port]} { dict set port_high $port $y }
        }
    }
    foreach port {0 1 2} {
        if {[dict get $port_high $port] >= [dict get $port_low [expr {$port + 1}]]} {
            fail "scheduler port $port pins reach above port [expr {$port + 1}]"
        }
    }
    pass "scheduler port pins ordered from south to north"
}

# Keep-out, slice stack and scheduler place at the top
if {!$partition} {
    set half [expr {$keep_out_size / 2}]
    set keep_out [list [expr {round(($keep_out_x - $half) * $dbu)}] [expr {round(($keep_out_y - $half) * $dbu)}] \
                       [expr {round(($keep_out_x + $half) * $dbu)}] [expr {round(($keep_out_y + $half) * $dbu)}]]
    lassign $keep_out ko_left ko_bottom ko_right ko_top
    proc covers {box} {
        expr {[$box xMin] <= $::ko_left && [$box yMin] <= $::ko_bottom && [$box xMax] >= $::ko_right && [$box yMax] >= $::ko_top}
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {[covers [$blockage getBBox]]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "no placement blockage covers the keep-out"
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        if {[covers [$obstruction getBBox]]} {
            lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} {
        if {$layer ni $obstructed} {
            fail "keep-out has no routing blockage on $layer"
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $ko_right && $ko_left < [$box xMax] && [$box yMin] < $ko_top && $ko_bottom < [$box yMax]} {
            fail "[$inst getName] lies in the keep-out"
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $ko_right && $ko_left < [$box xMax] && [$box yMin] < $ko_top && $ko_bottom < [$box yMax]} {
            fail "row [$row getName] runs through the keep-out"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                if {$layer in {M1 M2 M3 M4 M5 M6} && [$box xMin] < $ko_right && $ko_left < [$box xMax] && [$box yMin] < $ko_top && $ko_bottom < [$box yMax]} {
                    fail "supply wire on $layer in the keep-out"
                    break
                }
            }
        }
    }
    pass "keep-out at ([format %.1f $keep_out_x], [format %.1f $keep_out_y]) checked"

    set previous_y -1
    foreach slice {0 1 2 3} {
        set box [[$block findInst u_slice_$slice] getBBox]
        if {[um [expr {$ko_left - [$box xMax]}]] < 12.0} {
            fail "u_slice_$slice ends [format %.1f [um [expr {$ko_left - [$box xMax]}]]] um west of the keep-out halo"
        }
        if {[$box xMin] - [$core xMin] > round(($slice_west - $core_margin + 0.1) * $dbu) || [$box yMin] <= $previous_y} {
            fail "u_slice_$slice is not stacked on the west edge in order"
        }
        set previous_y [$box yMin]
    }
    set box [[$block findInst u_scheduler] getBBox]
    if {[$core xMax] - [$box xMax] > round(1.0 * $dbu) || abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) > round(5.0 * $dbu)} {
        fail "u_scheduler is not against the east edge at mid-height"
    }
    pass "slice stack and scheduler place"
}

# Scan chains from scan_in to scan_out
proc net_of_port {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        return NULL
    }
    return [$term getNet]
}
# Follow a net through repair buffers to the scan inputs and ports it reaches
proc scan_reach {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            lappend ports [$term getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master_name]} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $ports]
}

set on_chain {}
foreach index $::env(SCAN_CHAINS) {
    set net [net_of_port "scan_in\[$index\]"]
    set length 0
    set last NULL
    while {1} {
        if {$net eq "NULL"} {
            fail "chain $index is broken after $length flops"
            break
        }
        lassign [scan_reach $net] next ports
        if {[llength $next] == 0} {
            if {"scan_out\[$index\]" ni $ports} {
                fail "chain $index stops after $length flops short of scan_out\[$index\]"
            } elseif {$length == 0} {
                fail "chain $index is empty"
            } else {
                pass "chain $index: $length flops"
            }
            break
        }
        if {[llength $next] > 1} {
            fail "chain $index forks after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $index meets [$inst getName] twice"
            break
        }
        dict set on_chain [$inst getName] $index
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$last ne "NULL" && [string match *reset_sync*stage1* [$last getName]]} {
        fail "chain $index ends on a synchronizer's first stage"
    }
}

# Every flop is a scan flop on a chain, but for the reset synchronizers
# Spare flops (spare_*) stay off the chains until an ECO stitches them.
set off_chain 0
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master_name] && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
    if {[string match DFFHQ* $master_name] || [string match DFFLQ* $master_name]} {
        incr plain
    }
}
if {$off_chain > 0} {
    fail "$off_chain scan flops are on no chain"
}
if {$plain > 0} {
    fail "$plain plain flops were not swapped"
}
if {$spare_flops > 0} {
    pass "$spare_flops spare flops off the chains"
}

# Clock gates and chained flops take their test enable from scan_en
# Repair builds the scan_en tree from inverters too, so a net counts only with an even number of them behind it.
set test_enable_nets {}
set pending [list [list [net_of_port scan_en] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $test_enable_nets [$net getName]]} {
        continue
    }
    dict set test_enable_nets [$net getName] $inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(BUF|HB)} $master_name]} {
            lappend pending [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^INV} $master_name]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
}
set gates 0
set gates_off 0
set flops_off 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set is_gate [string match ICG* $master_name]
    if {!$is_gate && !([string match SDFH* $master_name] && [dict exists $on_chain [$inst getName]])} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    set on_scan_en [expr {$net ne "NULL" && [dict exists $test_enable_nets [$net getName]] && ![dict get $test_enable_nets [$net getName]]}]
    if {$is_gate} {
        incr gates
    }
    if {$on_scan_en} {
        continue
    }
    if {$is_gate} {
        if {$gates_off < 10} {
            fail "clock gate [$inst getName] has its SE on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on scan_en"
        }
        incr gates_off
    } else {
        incr flops_off
    }
}
if {$gates_off > 0} {
    fail "$gates_off of $gates clock gates have their SE off scan_en"
} else {
    pass "$gates clock gates with SE on scan_en"
}
if {$flops_off > 0} {
    fail "$flops_off chained scan flops have their SE off scan_en"
}

# Partition chains at the top pass through the blocks
proc block_pin_behind {net direction} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        set step NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return [[$iterm getMTerm] getName]
            }
            set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
            if {$buffer && $direction eq "forward" && [$iterm isInputSignal]} {
                set step [[$inst findITerm Y] getNet]
            }
            if {$buffer && $direction eq "backward" && [$iterm isOutputSignal]} {
                set step [[$inst findITerm A] getNet]
            }
        }
        set net $step
    }
    return ""
}
if {!$partition} {
    foreach index {0 1 2 3 4 5 6 7 8 9} {
        if {![string match scan_in* [block_pin_behind [net_of_port "scan_in\[$index\]"] forward]]} {
            fail "scan_in\[$index\] does not reach a partition's scan_in"
        }
        if {![string match scan_out* [block_pin_behind [net_of_port "scan_out\[$index\]"] backward]]} {
            fail "scan_out\[$index\] is not driven by a partition's scan_out"
        }
    }
    pass "partition chains 0 to 9 checked at the blocks"
}

if {$failures > 0} {
    puts "check_floorplan: $module at $stage: $failures failures"
    exit 1
}
puts "check_floorplan: $module at $stage: all checks pass"
