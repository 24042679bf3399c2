# Abstract check of the engine

set platform $::env(FLOW_HOME)/platforms/asap7
set module   $::env(MODULE)
set lef      $::env(LEF)
source flow/outline.tcl

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} {
    puts "pass: $message"
}
proc finish {} {
    if {$::failures > 0} {
        puts "check_abstract: $::lef: $::failures failures"
        exit 1
    }
    puts "check_abstract: $::lef: all checks pass"
}

# Read the kit's layers and the abstract
puts "check_abstract: reading $lef"
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {![file isfile $lef]} {
    fail "$lef is missing"
    finish
}
if {[catch {read_lef $lef} message]} {
    fail "$lef is not read: $message"
    finish
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master NULL
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $module]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq "NULL"} {
    fail "$lef has no macro $module"
    finish
}
pass "$lef read, macro $module with [llength [$master getMTerms]] pins"

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Outline and keep-out from the floorplan's values
set width [expr {round($engine_width * $dbu)}]
set height [expr {round($engine_height * $dbu)}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "macro is [um [$master getWidth]] x [um [$master getHeight]] um, the floorplan's outline [um $width] x [um $height] um"
    finish
}
set half [expr {$keep_out_size / 2}]
set keep_out [list [expr {round(($keep_out_x - $half) * $dbu)}] [expr {round(($keep_out_y - $half) * $dbu)}] \
                   [expr {round(($keep_out_x + $half) * $dbu)}] [expr {round(($keep_out_y + $half) * $dbu)}]]
lassign $keep_out ko_left ko_bottom ko_right ko_top
puts "check_abstract: outline [um $width] x [um $height] um, keep-out [lmap value $keep_out {um $value}] um"

# Gather obstructions and pin shapes by layer
# A via stands as its bounding box on each of its layers.
proc add_shape {kind box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            fail "$kind has a via of the block, which this check does not judge"
            return
        }
        set layers [lsort -unique [lmap part [$via getBoxes] {[$part getTechLayer] getName}]]
    } else {
        set layers [list [[$box getTechLayer] getName]]
    }
    foreach layer $layers {
        dict lappend ::shapes $layer [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set shapes {}
foreach box [$master getObstructions] {
    add_shape obstruction $box
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            add_shape "pin [$mterm getName]" $box
        }
    }
}

# Keep-out open on every layer below M7
# The monitor is placed and wired there, below the engine's M7 to M9 straps.
set before $failures
set ceiling [[$tech findLayer M7] getNumber]
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] >= $ceiling} {
        continue
    }
    set name [$layer getName]
    lappend open_layers $name
    if {![dict exists $shapes $name]} {
        continue
    }
    set intruders {}
    foreach shape [dict get $shapes $name] {
        lassign $shape kind x1 y1 x2 y2
        if {$x1 < $ko_right && $ko_left < $x2 && $y1 < $ko_top && $ko_bottom < $y2} {
            lappend intruders "$kind [um $x1] [um $y1] [um $x2] [um $y2]"
        }
    }
    if {[llength $intruders] > 0} {
        fail "$name enters the keep-out: [join [lrange $intruders 0 2] {, }][expr {[llength $intruders] > 3 ? ", ..." : ""}]"
    }
}
if {$failures == $before} {
    pass "keep-out open on [join $open_layers { }]"
}

# Area of a box left open by rectangles
# The rectangles' edges cut the box into a grid, and each grid cell is either
# covered or open. Skip the part inside the hole, when one is given.
proc open_area {box rectangles hole} {
    lassign $box left bottom right top
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach rectangle [concat $rectangles [list $hole]] {
        lassign $rectangle x1 y1 x2 y2
        foreach x [list $x1 $x2] {
            if {$x ne "" && $x > $left && $x < $right} { lappend xs $x }
        }
        foreach y [list $y1 $y2] {
            if {$y ne "" && $y > $bottom && $y < $top} { lappend ys $y }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y1 [lindex $ys $j]
            set y2 [lindex $ys [expr {$j + 1}]]
            if {$hole ne ""} {
                lassign $hole h1 h2 h3 h4
                if {$x1 >= $h1 && $x2 <= $h3 && $y1 >= $h2 && $y2 <= $h4} {
                    continue
                }
            }
            set covered 0
            foreach rectangle $rectangles {
                lassign $rectangle r1 r2 r3 r4
                if {$x1 >= $r1 && $x2 <= $r3 && $y1 >= $r2 && $y2 <= $r4} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
            }
        }
    }
    return $area
}

# Every metal of the engine obstructed over the rest of the outline
# The grid's straps run from M1 to M9. Above M6 the keep-out stays obstructed,
# because the engine's M7 to M9 straps cross it.
set most_shapes 100
set before $failures
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set rectangles {}
    foreach shape [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}] {
        if {[lindex $shape 0] eq "obstruction"} {
            lappend rectangles [lrange $shape 1 4]
        }
    }
    if {[llength $rectangles] == 0} {
        fail "$name is not obstructed"
        continue
    }
    if {[llength $rectangles] > $most_shapes} {
        fail "$name has [llength $rectangles] shapes, more than the $most_shapes whose cover this check can judge"
        continue
    }
    set hole [expr {[[$tech findLayer $name] getNumber] < $ceiling ? $keep_out : ""}]
    set area [open_area [list 0 0 $width $height] $rectangles $hole]
    if {$area > 0} {
        fail "$name leaves [format %.3f $area] um2 of the outline open[expr {$hole ne "" ? " outside the keep-out" : ""}]"
    }
}
if {$failures == $before} {
    pass "M1 to M9 obstructed over the outline, below M7 apart from the keep-out"
}

finish
