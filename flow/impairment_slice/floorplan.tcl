# Impairment slice floorplan

# Outline from the engine's stack
source flow/outline.tcl
set die_width  $slice_width
set die_height $slice_height
set margin     1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and role
set block [ord::get_db_block]
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set profile   [macros_of fakeram_256x128 *profile*]
set state     [macros_of fakeram7_256x32 *state*]
set free_list [macros_of fakeram7_256x32 *free*]
set link      [macros_of fakeram7_256x32 *link*]
set banks {}
foreach inst [macros_of fakeram_256x128] {
    if {$inst ni $profile} {
        lappend banks $inst
    }
}
if {[llength $profile] != 1 || [llength $state] != 1 || [llength $free_list] != 1 || [llength $link] != 1 || [llength $banks] != 8} {
    error "slice macros not recognised: profile [llength $profile], state [llength $state], free list [llength $free_list], link [llength $link], banks [llength $banks]"
}

# Place the columns west to east along the south edge
# Columns stand back to back in pairs, so that every pin edge faces a logic
# channel. The free list and links sit between the two bank groups, where the
# writer and the reader both reach them.
set west_logic 30.0
set east_logic 30.0
set gap        1.0
set columns [list \
    [list $profile R0] [list $state MY] channel \
    [list [lindex $banks 0] R0] [list [lindex $banks 1] MY] channel \
    [list [lindex $banks 2] R0] [list [lindex $banks 3] MY] channel \
    [list [list $free_list $link] R0] [list [lindex $banks 4] MY] channel \
    [list [lindex $banks 5] R0] [list [lindex $banks 6] MY] channel \
    [list [lindex $banks 7] R0]]
set dbu [$block getDbUnitsPerMicron]
set macro_width 0.0
set channels 0
foreach column $columns {
    if {$column eq "channel"} {
        incr channels
        continue
    }
    set inst [lindex $column 0 0]
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu) + $gap}]
}
set core_width [expr {$die_width - 2 * $margin}]
set channel_width [expr {($core_width - $west_logic - $east_logic - $macro_width) / $channels}]
puts "floorplan: $channels channels of [format %.2f $channel_width] um between the macro columns"
if {$channel_width < $row_min_width} {
    error "channels of [format %.2f $channel_width] um are too narrow for tapped rows"
}

set x [expr {$margin + $west_logic}]
set y_south $margin
set y_north [expr {$die_height - $margin}]
foreach column $columns {
    if {$column eq "channel"} {
        set x [expr {$x + $channel_width}]
        continue
    }
    lassign $column insts orientation
    set width 0.0
    set y $y_south
    foreach inst $insts {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        # Stack a column of short macros from the south edge up
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + [$master getHeight] / double($dbu) + $gap}]
    }
    set x [expr {$x + $width + $gap}]
}

# Put ingress on the west edge and the rest on the east edge
set west_pins {}
set east_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    if {[string match rx_* $name]} {
        lappend west_pins $name
    } else {
        lappend east_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*

# Fix the clock pin at the middle of the east edge
place_pin -pin_name clk -layer M4 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

# Route signals on M2 to M6
set_routing_layers -signal M2-M6 -clock M2-M6
