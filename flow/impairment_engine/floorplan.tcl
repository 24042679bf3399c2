# Impairment engine floorplan

source flow/outline.tcl
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $engine_width $engine_height] \
    -core_area [list $core_margin $core_margin [expr {$engine_width - $core_margin}] [expr {$engine_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove rows from a box, keeping pieces wide enough for a tap
proc remove_rows {x1 y1 x2 y2} {
    set minimum [expr {round($::row_min_width * $::dbu)}]
    set box [list [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
    lassign $box left bottom right top
    foreach row [$::block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top || [$bounds xMax] <= $left || [$bounds xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        set row_y [$bounds yMin]
        set pieces [list [list [$bounds xMin] $left] [list $right [$bounds xMax]]]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece start end
            set start [expr {$start + (($start - [$bounds xMin]) % $site_width == 0 ? 0 : $site_width - ($start - [$bounds xMin]) % $site_width)}]
            set sites [expr {($end - $start) / $site_width}]
            if {$sites * $site_width >= $minimum} {
                odb::dbRow_create $::block ${name}_[incr index] $site $start $row_y $orientation HORIZONTAL $sites $site_width
            }
        }
    }
}

# Stack the slices on the west edge, slice 0 at the south
set pitch [expr {$slice_height + $slice_channel}]
foreach slice {0 1 2 3} {
    set y [expr {$slice_south + $slice * $pitch}]
    place_macro -macro_name u_slice_$slice -location [list $slice_west $y] -orientation R0
    [$block findInst u_slice_$slice] setPlacementStatus FIRM
}

# Leave the 12 um channels between slices without rows
set slice_east [expr {$slice_west + $slice_width}]
foreach slice {0 1 2} {
    set y [expr {$slice_south + $slice * $pitch + $slice_height}]
    remove_rows 0 $y [expr {$slice_east + 2.0}] [expr {$y + $slice_channel}]
    odb::dbBlockage_create $block [expr {round($slice_west * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($slice_east * $dbu)}] [expr {round(($y + $slice_channel) * $dbu)}]
}

# Keep the narrow rows west of the slices for the port buffers
set tap_row_min_width $port_row_min_width

# Place the scheduler against the east edge at mid-height
set scheduler_x [expr {$engine_width - $engine_margin - $scheduler_width}]
set scheduler_y [expr {($engine_height - $scheduler_height) / 2}]
place_macro -macro_name u_scheduler -location [list $scheduler_x $scheduler_y] -orientation R0
[$block findInst u_scheduler] setPlacementStatus FIRM

# Keep the process monitor's area free of cells and of wires below M7
set half [expr {$keep_out_size / 2}]
set keep_out [list [expr {$keep_out_x - $half}] [expr {$keep_out_y - $half}] [expr {$keep_out_x + $half}] [expr {$keep_out_y + $half}]]

# Clear rows a little beyond its north and south edges
# A row rail within its spacing of the blocked metal is left out of the grid,
# which leaves the cells of that row unpowered.
lassign $keep_out left bottom right top
remove_rows $left [expr {$bottom - 0.54}] $right [expr {$top + 0.54}]
set keep_out_dbu {}
foreach value $keep_out {
    lappend keep_out_dbu [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$keep_out_dbu
set tech [[ord::get_db] getTech]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out_dbu
}
puts "floorplan: keep-out [join $keep_out { }] um"

# Hold the egress FIFOs at the east edge and the register block at the south edge
proc fence {name x1 y1 x2 y2 pattern} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    $region setRegionType INCLUSIVE
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr count
        }
    }
    puts "floorplan: region $name holds $count cells"
}
set fifo_west [expr {$scheduler_x + 20.0}]
set fifo_height 60.0
set east [expr {$engine_width - $engine_margin}]
set north [expr {$engine_height - $engine_margin}]
fence egress_0 $fifo_west $engine_margin $east [expr {$engine_margin + $fifo_height}] u_egress_0.u_fifo.*
fence egress_1 $fifo_west [expr {$scheduler_y - 2.0 - $fifo_height}] $east [expr {$scheduler_y - 2.0}] u_egress_1.u_fifo.*
fence egress_2 $fifo_west [expr {$scheduler_y + $scheduler_height + 2.0}] $east [expr {$scheduler_y + $scheduler_height + 2.0 + $fifo_height}] u_egress_2.u_fifo.*
fence egress_3 $fifo_west [expr {$north - $fifo_height}] $east $north u_egress_3.u_fifo.*
fence registers [lindex $keep_out 2] $engine_margin [expr {$scheduler_x - 20.0}] [expr {$engine_margin + 40.0}] u_config_slave.*

# Put ingress on the west edge beside its slice, egress on the east edge
foreach port {0 1 2 3} {
    set low [expr {$slice_south + $port * $pitch}]
    set_io_pin_constraint -pin_names [get_ports rx${port}_*] -region left:[format %.2f $low]-[format %.2f [expr {$low + $slice_height}]]
}
set_io_pin_constraint -pin_names [get_ports {tx0_*}] -region right:[format %.2f $engine_margin]-[format %.2f [expr {$engine_margin + $fifo_height}]]
set_io_pin_constraint -pin_names [get_ports {tx1_*}] -region right:[format %.2f [expr {$scheduler_y - 2.0 - $fifo_height}]]-[format %.2f [expr {$scheduler_y - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {tx2_*}] -region right:[format %.2f [expr {$scheduler_y + $scheduler_height + 2.0}]]-[format %.2f [expr {$scheduler_y + $scheduler_height + 2.0 + $fifo_height}]]
set_io_pin_constraint -pin_names [get_ports {tx3_*}] -region right:[format %.2f [expr {$north - $fifo_height}]]-[format %.2f $north]

# Put the bus, clocking, reset and test pins on the south edge, east of the slices
set south_pins [get_ports {s_axil_* rst_n cfg_rst_n cfg_phase test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.2f [lindex $keep_out 2]]-[format %.2f [expr {$scheduler_x - 2.0}]]

# Bring the clock in at the foot of the trunk east of the slices
place_pin -pin_name clk -layer M5 -location [list [expr {$slice_east + 6.0}] 0] -force_to_die_boundary

# Route on the level's layers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
