# Clock tree stage

source flow/load_corners.tcl
load_design $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
# Sign-off wants a buffer between each switching port and the logic.
buffer_ports -inputs -outputs

# Place the buffers of ports that run straight into a partition beside the port
if {[file exists flow/$module/port_buffers.tcl]} {
    source flow/$module/port_buffers.tcl
}

# Note the registers on the ungated clock
set clock_net [$block findNet clk]
set free_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend free_sinks $iterm
    }
}

# Take the SRAM and partition clock pins off the net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so they join the register tree after it is built.
# Partitions get the level's own trunk instead.
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne "NULL"} {
            if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
                lappend block_clocks $iterm
            } else {
                lappend sram_clocks $iterm
            }
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held back, [llength $free_sinks] ungated sinks"

# Estimate clock wires on M5
# The platform's clock wire value is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# Build the tree from SLVT buffers
# Each 100 ps of insertion costs about 10 ps of the 5% derates on a path.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    {*}$::env(CTS_ARGS)

# Give each SRAM a clock buffer of its own beside its clock pin
# The buffer hangs on the net that feeds the nearest leaf buffer of the
# ungated tree, so the SRAM is clocked with the registers around it.
set leaves {}
foreach iterm $free_sinks {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            dict set leaves [$driver getName] [list $driver {*}[lrange [$other getAvgXY] 1 2]]
        }
    }
}
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {name leaf} $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set sram_box [[$iterm getInst] getBBox]
    set place_x [expr {[[$iterm getInst] getOrient] in {MY R180} ? [$sram_box xMax] + 2 * $dbu : [$sram_box xMin] - 2 * $dbu - [$sram_buffer getWidth]}]
    $buffer setLocation [expr {int($place_x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName] clocked by clkbuf_sram_$index from [$parent getName]"
    incr index
}
global_connect
detailed_placement

# Feed the partitions from the trunk, balanced against their insertion delay
if {[llength $block_clocks]} {
    source flow/$module/clock_trunk.tcl
}

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
puts "cts: before repair"
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, then setup and hold at both corners
# Hold keeps a margin for the top's tree and for the SRAM inputs, which are
# timed by a typical view alone.
repair_design
repair_timing -setup -skip_pin_swap
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair once more on the legal placement
estimate_parasitics -placement
repair_timing -skip_pin_swap -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_ARGS)
global_connect
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v

# Report the tree and timing
estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew
report_clock_skew -hold
report_clock_latency
foreach scene {slow fast} {
    puts "cts: scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
