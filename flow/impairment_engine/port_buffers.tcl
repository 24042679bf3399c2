# Port buffers of the ingress streams

source flow/outline.tcl

# Find the buffers that buffer_ports put between a west-edge port and a slice
proc block_pins_only {net skip} {
    set found 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $skip} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        set found 1
    }
    return $found
}
set west_limit [expr {round($slice_west * $dbu)}]
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$pin_box xMax] > $west_limit} {
        continue
    }
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
        if {[$other getNet] ne "NULL" && [block_pins_only [$other getNet] $other]} {
            lappend port_buffers [list $inst [$port getName] $port_y]
        }
    }
}

# Place each one in the rows west of its slice, level with its port
set column_x [expr {$core_margin + 0.5}]
foreach entry $port_buffers {
    lassign $entry inst port port_y
    $inst setLocation [expr {round($column_x * $dbu)}] [expr {round($port_y * $dbu)}]
    $inst setPlacementStatus PLACED
}
puts "cts: [llength $port_buffers] port buffers placed west of the slices"
