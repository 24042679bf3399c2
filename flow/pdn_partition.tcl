# Partition power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 rails from the M5 straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Drop the M4-M5 vias on an SRAM's rails next to its pin edge
# Where an M5 strap lands on the pin edge, the via's M4 pad stands 37 nm from
# the end of the wire that reaches the pin beside it, and the deck wants 40.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_clearance [expr {round(0.064 * $dbu)}]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] in {MY R180}} {
            lappend edges [list [expr {[$box xMax] - $pin_clearance}] [$box xMax] [$box yMin] [$box yMax]]
        } else {
            lappend edges [list [$box xMin] [expr {[$box xMin] + $pin_clearance}] [$box yMin] [$box yMax]]
        }
    }
}
set dropped 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            foreach edge $edges {
                lassign $edge left right bottom top
                if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                    odb::dbSBox_destroy $box
                    incr dropped
                    break
                }
            }
        }
    }
}
puts "pdn: $dropped M4-M5 vias dropped at SRAM pin edges"
