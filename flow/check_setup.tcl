# Constraint, macro and supply checks of a placed stage

source flow/load.tcl
load_design $build/$::env(STAGE).odb
set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find unconstrained endpoints, unclocked registers and ports without delays
check_setup -verbose > $build/check_setup.rpt
if {[file size $build/check_setup.rpt] > 0} {
    puts "FAIL: constraints leave gaps, see $build/check_setup.rpt"
    incr failures
}

# Hold every macro inside the core, placed, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "FAIL: macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL: macros $name and [$other getName] overlap"
            incr failures
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Find supply pins that are not on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    puts "FAIL: $unconnected supply pins unconnected"
    incr failures
}

# Check that the grid joins every macro and block supply pin
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/check_grid_$net.rpt} message]} {
        puts "FAIL: power grid of $net: $message"
        incr failures
    }
}

if {$failures > 0} {
    error "check: $failures failures at $::env(STAGE)"
}
puts "check: constraints, macros and supplies pass at $::env(STAGE)"
