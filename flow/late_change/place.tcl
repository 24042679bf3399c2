# Late change, placement of the new cells

source flow/load.tcl
set eco_build build/eco/$module
load_design $eco_build/edit.odb
set block [ord::get_db_block]

# Read the cells that the edit added or took
set list [open $eco_build/edit_cells.txt]
set changed {}
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
}
close $list

# Legalize the new cells alone
# Every other placed cell is locked for the legalizer and set back to placed
# after it, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "place: [dict size $changed] cells legalized, [llength $locked] held in place"

write_db $eco_build/place.odb
