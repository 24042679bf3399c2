# Clock gate off scan_en

# Tie the test enable of the first clock gate to its own net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect [odb::dbNet_create $block clock_gate_test_enable_loose]
        break
    }
}
