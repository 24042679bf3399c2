# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the centroid of the logic that the spares serve
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set served 0
    foreach pattern $::env(SPARES_NEAR) {
        if {[string match $pattern $name]} {
            set served 1
        }
    }
    if {!$served} {
        continue
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
}
if {$count == 0} {
    error "spares: no instance matches $::env(SPARES_NEAR)"
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
puts [format "spares: centroid of %d instances at (%.2f, %.2f) um" $count [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]

# List the spares by master and number
set spares {}
foreach {kind number} {NAND2x1 16 NOR2x1 16 INVx1 8 AO22x1 8 XOR2x1 4 SDFHx1 8 BUFx2 2} {
    for {set index 0} {$index < $number} {incr index} {
        lappend spares [list ${kind}_ASAP7_75t_R [string tolower spare_${kind}_$index]]
    }
}

# Spread them on a square grid of 2 um pitch around the centroid
# The spares are placed among the logic here, and detailed placement then legalizes them.
set clock [[$block findBTerm clk] getNet]
set side [expr {int(ceil(sqrt([llength $spares] + [llength $spares] / 4 + 1)))}]
set pitch [expr {2 * $dbu}]
set origin_x [expr {$center_x - $side * $pitch / 2}]
set origin_y [expr {$center_y - $side * $pitch / 2}]
set slot 0
proc next_place {} {
    set column [expr {$::slot % $::side}]
    set row [expr {$::slot / $::side}]
    incr ::slot
    return [list [expr {$::origin_x + $column * $::pitch}] [expr {$::origin_y + $row * $::pitch}]]
}
proc place_new {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation {*}[next_place]
    $inst setPlacementStatus PLACED
    return $inst
}

# Create the spares, with a tie-low cell for every four of them
set created 0
set tie_nets {}
foreach spare $spares {
    lassign $spare master name
    if {$created % 4 == 0} {
        set tie_name spare_tie_[expr {$created / 4}]
        set tie [place_new TIELOx1_ASAP7_75t_R $tie_name]
        set tie_net [odb::dbNet_create $block ${tie_name}_low]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        lappend tie_nets $tie_net
    }
    set inst [place_new $master $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock
        } else {
            $iterm connect $tie_net
        }
    }

    # Keep the gates as they are, but leave the flops to the clock tree builder
    if {![string match SDF* $master]} {
        $inst setDoNotTouch 1
    }
    incr created
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect
puts "spares: $created spare cells and [expr {($created + 3) / 4}] tie cells placed around the centroid"
