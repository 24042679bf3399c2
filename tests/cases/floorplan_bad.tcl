# Faulty slice floorplan

# Turn the first bank so that its pins face the profile SRAM's back
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_buffer.g_bank[0].u_bank.u_ram}} {
        set bank $inst
    }
}
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation [expr {[$box xMin] + [$box getDX]}] [$box yMin]
$bank setPlacementStatus FIRM

# Move an ingress pin to the east edge
set pin [lindex [[[ord::get_db_block] findBTerm {rx_tdata[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set die [[ord::get_db_block] getDieArea]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {[$die xMax] - 48}] 40000 [$die xMax] 40024

# Break a scan chain in its middle
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
