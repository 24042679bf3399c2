# Scan flop swap

# Swap every plain rising-edge flop for its scan twin with the same drive
# The reset synchronizer flops have an asynchronous clear and no twin, so they stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_en net not found"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }

    # Note the connections and place of the old flop
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # Create the scan flop under the same name
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Drive the test enable of every clock gate from scan_en
# Synthesis ties the test enable of the gates that it infers low, so shift would stop their clocks.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set old_net [$enable getNet]
    if {$old_net eq $scan_en} {
        incr gates
        continue
    }
    if {$old_net ne "NULL"} {
        $enable disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }

        # Remove a tie cell that no longer drives anything
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $enable connect $scan_en
    incr gates
}
puts "scan: $gates clock gates take their test enable from scan_en"

# Join the new flops to the supplies
global_connect
