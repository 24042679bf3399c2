# Repair and timing of the changed logic

# Hold every cell and net but the given cells and their nets
# Cells and nets that were held before, such as the spares, stay so after.
proc hold_outside {cells} {
    set block [ord::get_db_block]
    set open_cells {}
    set open_nets {}
    foreach name $cells {
        dict set open_cells $name 1
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set open_nets [$net getName] 1
            }
        }
    }
    set ::held {}
    foreach inst [$block getInsts] {
        if {![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
    puts "cone: [dict size $open_cells] cells and [dict size $open_nets] nets open to repair"
}

proc release_outside {} {
    foreach object $::held {
        $object setDoNotTouch 0
    }
}

# Note each cell's master, to find what a repair added or resized
proc note_masters {} {
    set ::masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Legalize the cells added or resized since note_masters, and list them
# Every other placed cell is locked for the legalizer and set back to placed
# after it, so that only those cells move.
proc legalize_changed {} {
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::masters $name]} {
            lappend changed $name
        } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
            puts "cone: $name sized from [dict get $::masters $name] to [[$inst getMaster] getName]"
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $changed
}

# Report the worst paths through the new cells and into the new registers
proc report_changed_cone {cells} {
    set outputs {}
    set inputs {}
    foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend inputs $pin
            }
        }
    }
    foreach scene {slow fast} {
        foreach check {max min} {
            puts "cone: $check paths at scene $scene"
            report_checks -path_delay $check -scenes $scene -through $outputs -format end -group_path_count 3
            report_checks -path_delay $check -scenes $scene -to $inputs -format end -group_path_count 3
        }
    }
}

# Read a list of cell names that a stage wrote
proc read_cells {file} {
    set list [open $file]
    set names [split [string trim [read $list]] \n]
    close $list
    return $names
}

proc write_cells {file names} {
    set list [open $file w]
    puts $list [join $names \n]
    close $list
}
