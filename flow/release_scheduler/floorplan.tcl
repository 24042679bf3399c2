# Release scheduler floorplan

source flow/outline.tcl
set die_width  $scheduler_width
set die_height $scheduler_height
set margin     1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Find each port's wheel and descriptor SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(?:\[|_)([0-3])(?:\]|\.|_)} $name -> port]} {
        error "scheduler macro $name names no port"
    }
    dict lappend ports $port $inst
}
foreach port {0 1 2 3} {
    set wheel {}
    set descriptors {}
    foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $ports $port]] {
        if {[string match *wheel* [$inst getName]]} {
            lappend wheel $inst
        } else {
            lappend descriptors $inst
        }
    }
    if {[llength $wheel] != 1 || [llength $descriptors] != 2} {
        error "scheduler port $port has [llength $wheel] wheels and [llength $descriptors] descriptor SRAMs"
    }
    dict set ports $port [concat $wheel $descriptors]
}

# Place one band a port, south to north, wheel first from the west
# Every SRAM faces west, the wheel into the logic beside the pins and the
# descriptor SRAMs into channels of their own.
set band_height [expr {($die_height - 2 * $margin) / 4}]
set channel 20.0
set macro_width 16.72
set east_x [expr {$die_width - $margin - 3 * $macro_width - 2 * $channel}]
foreach port {0 1 2 3} {
    set x $east_x
    set y [expr {$margin + $port * $band_height + 1.0}]
    foreach inst [dict get $ports $port] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width + $channel}]
    }
}

# Put each port's pins on the west edge in its band, the common pins in the middle
set port_buses {desc_valid desc_slot desc_cell desc_length desc_flow desc_free desc_fifo_credit desc_entry_credit
                grant_valid grant_cell grant_length grant_flow grant_free grant_credit}
set shared_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq "clk" || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit] && $bus in $port_buses} {
        set width [expr {[llength [get_ports $bus\[*\]]] / 4}]
        dict lappend port_pins [expr {$bit / $width}] $name
    } else {
        lappend shared_pins $name
    }
}
set shared_height 12.0
set port_height [expr {($die_height - $shared_height) / 4}]
foreach port {0 1 2 3} {
    set low [expr {$port * $port_height + ($port >= 2 ? $shared_height : 0)}]
    set high [expr {$low + $port_height}]
    set_io_pin_constraint -pin_names [dict get $port_pins $port] -region left:[format %.2f $low]-[format %.2f $high]
}
set low [expr {2 * $port_height}]
set_io_pin_constraint -pin_names $shared_pins -region left:[format %.2f $low]-[format %.2f [expr {$low + $shared_height}]]

# Face the clock pin west, towards the trunk
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# Route signals on M2 to M6
set_routing_layers -signal M2-M6 -clock M2-M6
