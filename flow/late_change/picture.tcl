# Picture of the changed slice

set platform $::env(FLOW_HOME)/platforms/asap7
set folder   build/eco/impairment_slice

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $folder/final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Drop the power grid and its pins so that cells and macros show
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

# List the centre of every cell that the edit, the repair and the router added
set out [open $folder/picture_cells.txt w]
set die [$block getDieArea]
puts $out "die [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]"
foreach list {edit_cells repair_cells route_cells} {
    set handle [open $folder/$list.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: $name of $list.txt is not in the changed slice"
        }
        set box [$inst getBBox]
        puts $out "$name [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]"
    }
    close $handle
}
close $out

# Draw at the resolution of the base picture
set longest [expr {max([$die dx], [$die dy]) / double($units)}]
save_image -resolution [expr {$longest / 1400.0}] $folder/picture.png
