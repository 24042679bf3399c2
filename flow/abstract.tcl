# Abstract of a routed level

# Write the abstract, and open the engine's keep-out below M7
# The writer obstructs each used layer over the whole outline, which also
# closes the process monitor's square. The floorplan keeps cells and wires
# below M7 out of that square, so those layers are cut into rectangles around it.
proc write_abstract {lef} {
    write_abstract_lef -bloat_occupied_layers $lef
    if {$::module eq "impairment_engine"} {
        open_keep_out $lef
    }
}

# Database units as microns, without trailing zeros
proc microns {value dbu} {
    set digits [expr {int(ceil(log10($dbu)))}]
    return [regsub {\.?0+$} [format %.${digits}f [expr {double($value) / $dbu}]] {}]
}

# Cut the keep-out out of every obstruction below M7
proc open_keep_out {lef} {
    source flow/outline.tcl
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {$keep_out_size / 2}]
    set keep_out {}
    foreach value [list [expr {$keep_out_x - $half}] [expr {$keep_out_y - $half}] [expr {$keep_out_x + $half}] [expr {$keep_out_y + $half}]] {
        lappend keep_out [expr {round($value * $dbu)}]
    }
    lassign $keep_out left bottom right top
    set ceiling [[$tech findLayer M7] getNumber]

    # Refuse to open what the layout does not keep clear
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
            set blocked 1
        }
    }
    if {!$blocked} {
        error "abstract: no placement blockage covers the keep-out"
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] >= [[$tech findLayer M1] getNumber] && [$layer getNumber] < $ceiling
            && [$layer getName] ni $obstructed} {
            error "abstract: the keep-out has no routing blockage on [$layer getName]"
        }
    }

    # Rewrite the obstructions, each one below M7 cut around the keep-out
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set output {}
    set in_obstructions 0
    set layer ""
    set cut_layers {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {[$tech findLayer $layer] eq "NULL"} {
                error "abstract: $lef obstructs $layer, which the kit does not have"
            }
        } elseif {$in_obstructions && [[$tech findLayer $layer] getNumber] < $ceiling} {
            if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
                error "abstract: obstruction on $layer not understood: $line"
            }
            lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
            if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
                set pieces [list \
                    [list $x1 $y1 $x2 [expr {min($y2, $bottom)}]] \
                    [list $x1 [expr {max($y1, $top)}] $x2 $y2] \
                    [list $x1 [expr {max($y1, $bottom)}] [expr {min($x2, $left)}] [expr {min($y2, $top)}]] \
                    [list [expr {max($x1, $right)}] [expr {max($y1, $bottom)}] $x2 [expr {min($y2, $top)}]]]
                foreach piece $pieces {
                    lassign $piece a b c d
                    if {$a < $c && $b < $d} {
                        lappend output "${indent}RECT  [lmap value $piece {microns $value $dbu}] ;"
                    }
                }
                if {$layer ni $cut_layers} {
                    lappend cut_layers $layer
                }
                continue
            }
        }
        lappend output $line
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $output \n]
    close $handle
    puts "abstract: keep-out [lmap value $keep_out {microns $value $dbu}] um open on [join $cut_layers { }]"
}
