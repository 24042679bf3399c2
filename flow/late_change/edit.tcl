# Late change, netlist edit

source flow/load.tcl
load_design $build/final.odb
set eco_build build/eco/$module
file mkdir $eco_build
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set added {}
set spares_used {}

# Spares serve only within this reach of the place asked for
# The spares stand beside the release-slot logic, 60 um and more from the
# queue and the draw stage, and a detour there would cost those paths about
# as much as the slack they have.
set spare_reach [expr {30 * $dbu}]

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "late_change: instance $name not found"
    }
    return $inst
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc driver_through_buffers {net} {
    set cell [driver_of $net]
    while {$cell ne "NULL" && [string match BUF* [[$cell getMaster] getName]]} {
        set cell [driver_of [net_of $cell A]]
    }
    return $cell
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Make a net, whose name must differ from every net's and cell's
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        error "late_change: name $name is taken already"
    }
    return [odb::dbNet_create $::block $name]
}

# Connect a pin, and leave both the old and the new net for the router
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        unroute $old
        $iterm disconnect
    }
    unroute $net
    $iterm connect $net
}

proc unroute {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Take the nearest free spare of a kind within reach, or make a new cell
proc take_cell {kind name location} {
    lassign $location x y
    set best NULL
    set best_distance $::spare_reach
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "${kind}_ASAP7_75t_R"
            || [$inst getName] in $::spares_used} {
            continue
        }
        lassign [center_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        lappend ::spares_used [$best getName]
        $best setDoNotTouch 0
        foreach iterm [$best getITerms] {
            set tie [$iterm getNet]
            if {[$iterm isInputSignal] && $tie ne "NULL"} {
                unroute $tie
                $tie setDoNotTouch 0
                $iterm disconnect
                $tie setDoNotTouch 1
            }
        }
        puts "late_change: $name is [$best getName]"
        return $best
    }
    set inst [odb::dbInst_create $::block [$::db findMaster ${kind}_ASAP7_75t_R] $name]
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    lappend ::added [$inst getName]
    return $inst
}

# Find the queue's entries and the gate of their read data
# Bit 114 of each entry serves as the reference for the data gate and the
# draw multiplexer.
set ram [inst_of u_control.u_profile_ram.u_ram]
set entries {}
for {set entry 0} {$entry < 8} {incr entry} {
    dict set entries $entry [inst_of "u_control.u_queue.entry_profile\[$entry\]\[114\]\$_SDFFE_PP0P_"]
}
set data_gate [driver_through_buffers [net_of [dict get $entries 0] D]]
if {![string match AND2* [[$data_gate getMaster] getName]]} {
    error "late_change: entry data come through [[$data_gate getMaster] getName], not AND2"
}
set reset_qualifier NULL
foreach pin {A B} {
    if {[driver_of [net_of $data_gate $pin]] ne $ram} {
        set reset_qualifier [net_of $data_gate $pin]
    }
}
puts "late_change: entry data gated by [$data_gate getName] with [$reset_qualifier getName]"

# Place the draw logic beside the draw multiplexer of bit 114
set draw_place NULL
foreach iterm [[net_of [dict get $entries 0] QN] getITerms] {
    if {[string match OA* [[[$iterm getInst] getMaster] getName]]} {
        set draw_place [center_of [$iterm getInst]]
    }
}
if {$draw_place eq "NULL"} {
    error "late_change: the draw multiplexer of bit 114 was not found"
}

# Decode the draw pointer into selects, low for the drawn entry
# The draw stage resets its own registers, so these selects leave out the
# reset that the existing ones carry, and are the faster for it.
set pointer_n {}
set pointer {}
for {set index 0} {$index < 3} {incr index} {
    set flop [inst_of "u_control.u_queue.draw_pointer\[$index\]\$_SDFFE_PP0P_"]
    dict set pointer_n $index [net_of $flop QN]
    set inverter [take_cell INVx1 late_pointer_inverter_$index $draw_place]
    connect $inverter A [net_of $flop QN]
    set net [new_net late_draw_pointer_$index]
    connect $inverter Y $net
    dict set pointer $index $net
}
set selects {}
for {set entry 0} {$entry < 8} {incr entry} {
    set decoder [take_cell OR3x1 late_select_decoder_$entry $draw_place]
    foreach pin {A B C} index {0 1 2} {
        if {($entry >> $index) & 1} {
            connect $decoder $pin [dict get $pointer_n $index]
        } else {
            connect $decoder $pin [dict get $pointer $index]
        }
    }
    set net [new_net late_draw_select_${entry}_n]
    connect $decoder Y $net
    dict set selects $entry $net
}

# Group each entry's registers by their clock gate
# Synthesis gave each entry four gates with one enable and at most 32
# registers each, so the new registers fill the free places, the emptiest
# gate first.
proc gate_of {flop} {
    set cell [driver_of [net_of $flop CLK]]
    while {$cell ne "NULL" && ![string match ICG* [[$cell getMaster] getName]]} {
        set cell [driver_of [net_of $cell A]]
    }
    if {$cell eq "NULL"} {
        error "late_change: no clock gate found for [$flop getName]"
    }
    return $cell
}
set members {}
for {set entry 0} {$entry < 8} {incr entry} {
    for {set bit 0} {$bit < 115} {incr bit} {
        set flop [inst_of "u_control.u_queue.entry_profile\[$entry\]\[$bit\]\$_SDFFE_PP0P_"]
        dict lappend members $entry [gate_of $flop] $flop
    }
}

# Add the registers of the spare field, bits 115 to 126 of every entry
# Each new register sits beside the register of its gate nearest the draw
# logic, takes that register's clock leaf and scan enable, and enters the
# scan chain just ahead of it.
set field_bits {115 116 117 118 119 120 121 122 123 124 125 126}
set stored {}
lassign $draw_place draw_x draw_y
dict for {entry neighbour} $entries {
    set groups {}
    foreach {gate flop} [dict get $members $entry] {
        dict lappend groups $gate $flop
    }
    set free {}
    dict for {gate flops} $groups {
        dict set free $gate [expr {32 - [llength $flops]}]
    }
    foreach bit $field_bits {
        set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $free] 0]
        dict incr free $gate -1
        set nearest NULL
        foreach flop [dict get $groups $gate] {
            lassign [center_of $flop] x y
            set distance [expr {abs($x - $draw_x) + abs($y - $draw_y)}]
            if {$nearest eq "NULL" || $distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        set name [string map [list 114 $bit] [$neighbour getName]]
        set flop [take_cell SDFHx1 $name [center_of $nearest]]
        connect $flop CLK [net_of $nearest CLK]
        connect $flop SE [net_of $nearest SE]
        connect $flop SI [net_of $nearest SI]
        set scan_out [new_net late_spare_${entry}_${bit}_n]
        connect $flop QN $scan_out
        connect $nearest SI $scan_out
        dict set stored $entry $bit $scan_out
    }
    dict for {gate flops} $groups {
        puts "late_change: entry $entry gate [$gate getName] holds [expr {32 - [dict get $free $gate]}] registers"
    }
}

# Gate each bit of the RAM's read data with the reset, as for the other bits
set gate_place [center_of $data_gate]
foreach bit $field_bits {
    set data [net_of $ram "rd_out\[[expr {$bit + 1}]\]"]
    if {$data eq "NULL"} {
        set data [new_net late_read_data_[expr {$bit + 1}]]
        connect $ram "rd_out\[[expr {$bit + 1}]\]" $data
    }
    set gate [take_cell AND2x2 late_load_gate_$bit $gate_place]
    connect $gate A $reset_qualifier
    connect $gate B $data
    set load [new_net late_spare_load_$bit]
    connect $gate Y $load
    dict for {entry neighbour} $entries {
        connect [$block findInst [string map [list 114 $bit] [$neighbour getName]]] D $load
    }
}

# Select the drawn entry's field
# Each term (select_n | stored_n) is low only for the drawn entry with its bit
# set, so the NAND of the three groups is the drawn bit.
set drawn {}
foreach bit $field_bits {
    set terms {}
    foreach {kind group group_entries} {OA222x2 low {0 1 2} OA222x2 middle {3 4 5} OA22x2 high {6 7}} {
        set cell [take_cell $kind late_draw_${group}_$bit $draw_place]
        foreach entry $group_entries letter {A B C} {
            if {$entry ne ""} {
                connect $cell ${letter}1 [dict get $selects $entry]
                connect $cell ${letter}2 [dict get $stored $entry $bit]
            }
        }
        set net [new_net late_draw_${group}_${bit}_n]
        connect $cell Y $net
        lappend terms $net
    }
    set join [take_cell NAND3x1 late_draw_$bit $draw_place]
    foreach pin {A B C} net $terms {
        connect $join $pin $net
    }
    set net [new_net late_draw_spare_$bit]
    connect $join Y $net
    dict set drawn $bit $net
}

# Cut the drawn field to nine bits, inverted for the stage's reset gates
# Any of bits 9 to 11 set gives 511, which the stage's 500-slot cap then
# cuts exactly as it would cut the full field.
set reset_gates {}
for {set index 0} {$index < 9} {incr index} {
    set register [inst_of "u_control.u_draw.s1_reorder_delay\[$index\]\$_SDFF_PP0_"]
    set gate [driver_through_buffers [net_of $register D]]
    set feed {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        # Follow buffers back to the port's register, and feed the earliest one
        # that serves this pin alone, so that hold padding on the path stays in
        # it and a buffer that also drives a scan input keeps its other load
        set sink [list $gate [[$iterm getMTerm] getName]]
        set source [driver_of [$iterm getNet]]
        set alone 1
        while {$source ne "NULL" && [string match BUF* [[$source getMaster] getName]]} {
            set loads 0
            foreach load [[net_of $source Y] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {$loads != 1} {
                set alone 0
            }
            if {$alone} {
                set sink [list $source A]
            }
            set source [driver_of [net_of $source A]]
        }
        if {$source ne "NULL" && [string match {u_control.u_regs.reorder_delay*} [$source getName]]} {
            set feed $sink
        }
    }
    if {$feed eq {} || ![string match NOR2* [[$gate getMaster] getName]]} {
        error "late_change: s1_reorder_delay\[$index\] is not a reset NOR of the port's register"
    }
    lappend reset_gates [list $gate {*}$feed]
}
set cut_place [center_of [lindex $reset_gates 0 0]]
set over [take_cell OR3x1 late_delay_saturate $cut_place]
foreach {pin bit} {A 124 B 125 C 126} {
    connect $over $pin [dict get $drawn $bit]
}
set over_net [new_net late_delay_over]
connect $over Y $over_net

# Feed the draw stage from the field in place of the port's register
for {set index 0} {$index < 9} {incr index} {
    lassign [lindex $reset_gates $index] gate sink pin
    set cut [take_cell NOR2x1 late_delay_$index [center_of $gate]]
    connect $cut A [dict get $drawn [expr {115 + $index}]]
    connect $cut B $over_net
    set net [new_net late_delay_${index}_n]
    connect $cut Y $net
    connect $sink $pin $net
}

# Find the clamp select of the release slot
# desc_slot[0] takes c4_last[0] where the select is set and c4_slot[0]
# otherwise. Synthesis builds that bit as an AND-OR or an OR-AND of both
# flops' QN, with the select or its inverse on the pin paired with c4_last[0]'s.
# That pin is followed back through inverters and buffers to the gate that
# makes the select inverted, the form the patch below needs.
set slot_net [net_of [inst_of "u_control.u_issue.c4_slot\[0\]\$_SDFF_PP0_"] QN]
set last_net [net_of [inst_of "u_control.u_issue.c4_last\[0\]\$_SDFF_PP0_"] QN]
set clamp_mux NULL
foreach iterm [$last_net getITerms] {
    set cell [$iterm getInst]
    set kind [[$cell getMaster] getName]
    if {![regexp {^(AO32|OA22)x} $kind]} {
        continue
    }
    foreach other [$cell getITerms] {
        if {[$other getNet] eq $slot_net} {
            set clamp_mux $cell
            set last_pin [[$iterm getMTerm] getName]
        }
    }
}
if {$clamp_mux eq "NULL" || ![regexp {^B[12]$} $last_pin]} {
    error "late_change: the release-slot clamp multiplexer was not found"
}
set select_pin [expr {$last_pin eq "B1" ? "B2" : "B1"}]
set source [net_of $clamp_mux $select_pin]
set inverted [string match OA* [[$clamp_mux getMaster] getName]]
while {1} {
    set cell [driver_of $source]
    set kind [[$cell getMaster] getName]
    if {[string match INV* $kind]} {
        set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $kind]} {
        break
    }
    set source [net_of $cell A]
}
if {!$inverted} {
    error "late_change: clamp select [$source getName] has the wrong sense for this patch"
}
puts "late_change: clamp select made by [$cell getName] as [$source getName], inverted"

# Hold the clamp off for a reordered packet
# The gate's output is the select inverted, so the patch ORs in the reordered
# flag: NAND of the select and c4_result[14] inverted, which the flop's QN is.
set reordered_n [net_of [inst_of "u_control.u_issue.c4_result\[14\]\$_SDFF_PP0_"] QN]
set clamp_place [center_of $cell]
set later [take_cell INVx1 late_clamp_inverter $clamp_place]
set later_net [new_net late_clamp_later]
set unclamped [take_cell NAND2x1 late_clamp_gate $clamp_place]
set unclamped_net [new_net late_clamp_n]
set loads {}
foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
    }
}
foreach {load pin} $loads {
    connect $load $pin $unclamped_net
}
connect $later A $source
connect $later Y $later_net
connect $unclamped A $later_net
connect $unclamped B $reordered_n
connect $unclamped Y $unclamped_net

# Keep the new cells and the spares taken, for the later stages
global_connect
set list [open $eco_build/edit_cells.txt w]
puts $list [join [concat $added $spares_used] \n]
close $list
puts "late_change: [llength $added] cells added, [llength $spares_used] spares taken: [join $spares_used { }]"

write_db $eco_build/edit.odb
