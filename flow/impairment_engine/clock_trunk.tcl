# Engine clock trunk

# The trunk runs north from the clk pin in the channel east of the slices,
# with a station level with each slice's clock pin. Each partition hangs on
# the trunk through a chain of buffers, and the top's own tree hangs on the
# trunk's foot through another. The chains are sized so that the registers
# inside each partition and the top's own registers see the clock at the
# same time at the slow corner: a partition's registers come its insertion
# delay after its clock pin, as its final views report.

# Read a partition's insertion delay from its views' session at one corner
proc partition_insertion {name corner role} {
    set log [open build/$name/final_views.log.$corner]
    set text [read $log]
    close $log
    if {![regexp "views: mean clock arrival (\[0-9.\]+) at $role" $text -> delay]} {
        error "clock_trunk: no insertion delay of $name at $role in [string length $text] characters"
    }
    return $delay
}

# Report the mean of the early and late clock arrival at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "clock_trunk: no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Add a clock buffer with a net of its own
proc add_clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Build a chain of delay buffers from a net to some sink pins
# The chain is rebuilt whole whenever its length changes.
set chains {}
proc build_chain {name input sinks count x y} {
    foreach sink $sinks {
        if {[$sink getNet] ne "NULL"} {
            $sink disconnect
        }
    }
    if {[dict exists $::chains $name]} {
        foreach inst [dict get $::chains $name] {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set net $input
    set buffers {}
    for {set index 0} {$index < $count} {incr index} {
        set net [add_clock_buffer ${name}_$index BUFx4_ASAP7_75t_SL $net $x [expr {$y + 0.27 * ($index % 4)}]]
        lappend buffers [$::block findInst ${name}_$index]
    }
    foreach sink $sinks {
        $sink connect $net
    }
    dict set ::chains $name $buffers
}

# Find the trunk's foot at the clk pin
set clock_pin [$block findBTerm clk]
set port_box [$clock_pin getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_net [$clock_pin getNet]

# Note the loads of the top's own tree before the trunk takes the pin
set engine_sinks [$port_net getITerms]

# Put the root buffer at the foot
set trunk_net [add_clock_buffer trunk_root BUFx12_ASAP7_75t_SL $port_net $trunk_x 3.0]

# Sort the partitions' clock pins from south to north
set partitions {}
foreach iterm $block_clocks {
    lassign [$iterm getAvgXY] found x y
    lappend partitions [list [[$iterm getInst] getName] $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set partitions [lsort -real -index 3 $partitions]

# Add a trunk station level with each slice's pin
# Pins far to the east of the trunk, the scheduler's, take their branch from
# the station just south of them.
set stations {}
set station_net $trunk_net
set index 0
foreach partition $partitions {
    lassign $partition name iterm x y
    if {abs($x - $trunk_x) < 20.0} {
        set station_net [add_clock_buffer trunk_$index BUFx12_ASAP7_75t_SL $station_net $trunk_x $y]
        dict set stations $name $station_net
        incr index
    }
}
foreach partition $partitions {
    lassign $partition name iterm x y
    if {![dict exists $stations $name]} {
        set feed $trunk_net
        dict for {other net} $stations {
            set other_y [lindex [lsearch -inline -index 0 $partitions $other] 3]
            if {$other_y <= $y} {
                set feed $net
            }
        }
        dict set stations $name $feed
    }
}

# Run a far branch east to its pin through repeaters every 50 um
set branch_nets {}
set branch_points {}
foreach partition $partitions {
    lassign $partition name iterm x y
    set net [dict get $stations $name]
    set steps [expr {int(abs($x - $trunk_x) / 50.0)}]
    for {set step 1} {$step <= $steps} {incr step} {
        set step_x [expr {$trunk_x + ($x - $trunk_x) * $step / ($steps + 1.0)}]
        set net [add_clock_buffer branch_${name}_$step BUFx12_ASAP7_75t_SL $net $step_x $y]
    }
    dict set branch_nets $name $net
    set side [expr {$x < $trunk_x ? 1.0 : -3.0}]
    dict set branch_points $name [list [expr {$x + $side}] $y]
}

# Hang the top's tree on the foot of the trunk
# Each partition pin gets a driver of its own at least.
foreach iterm $engine_sinks {
    $iterm disconnect
}
set engine_point [list [expr {$trunk_x + 3.0}] 6.0]
set least {engine 0}
foreach partition $partitions {
    dict set least [lindex $partition 0] 1
}
set counts $least
proc apply_counts {} {
    dict for {name count} $::counts {
        if {$name eq "engine"} {
            build_chain engine_delay [$::block findNet clknet_trunk_root] $::engine_sinks $count {*}$::engine_point
        } else {
            set iterm [lindex [lsearch -inline -index 0 $::partitions $name] 1]
            build_chain ${name}_delay [dict get $::branch_nets $name] [list $iterm] $count {*}[dict get $::branch_points $name]
        }
    }
    global_connect
    detailed_placement
}

# Measure the arrivals on the legal placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
proc partition_insertion_of {name corner role} {
    partition_insertion [[[$::block findInst $name] getMaster] getName] $corner $role
}
proc measure {scene corner} {
    estimate_parasitics -placement
    set result [dict create engine [mean_clock_arrival clk $scene]]
    foreach partition $::partitions {
        set name [lindex $partition 0]
        dict set result $name [expr {[clock_arrival $name/clk $scene] + [partition_insertion_of $name $corner $scene]}]
    }
    return $result
}

# Aim each slice's registers 20 ps ahead of the top's
# A slice's ingress ports drive its input registers straight from the top's
# pins, so they are short hold paths. The slice's own repair keeps 15 ps of
# room on them, but at the fast corner OCV on the two clock paths takes about
# 15 ps more than inside the slice, and the trunk's wires make the far slices
# up to 11 ps later there than at the slow corner. The ports' setup has over
# 100 ps to spare. The scheduler has no such port and is aimed level.
set lead {}
foreach partition $partitions {
    set name [lindex $partition 0]
    dict set lead $name [expr {[string match u_slice_* $name] ? 20.0 : 0.0}]
}
proc aimed {arrivals} {
    dict for {name arrival} $arrivals {
        if {[dict exists $::lead $name]} {
            dict set arrivals $name [expr {$arrival + [dict get $::lead $name]}]
        }
    }
    return $arrivals
}
apply_counts
set base [aimed [measure slow SS]]
dict for {name arrival} $base {
    puts "clock_trunk: $name registers aimed at [format %.1f $arrival] ps with the shortest chain"
}

# Size the chains so every group of registers meets the latest one
# A stage of the chain takes about 20 ps at the slow corner. Three more
# rounds correct each count from the delay that its chain was seen to add,
# and the target follows the groups that still have the shortest chain.
set target [tcl::mathfunc::max {*}[dict values $base]]
dict for {name arrival} $base {
    dict set counts $name [expr {[dict get $least $name] + int(round(($target - $arrival) / 20.0))}]
}
for {set round 1} {$round <= 3} {incr round} {
    apply_counts
    set arrivals [aimed [measure slow SS]]
    set floor {}
    dict for {name arrival} $arrivals {
        if {[dict get $counts $name] == [dict get $least $name]} {
            lappend floor $arrival
        }
    }
    if {[llength $floor]} {
        set target [tcl::mathfunc::max {*}$floor]
    }
    dict for {name arrival} $arrivals {
        set extra [expr {[dict get $counts $name] - [dict get $least $name]}]
        set stage [expr {$extra > 0 ? max(5.0, ($arrival - [dict get $base $name]) / $extra) : 20.0}]
        set wanted [expr {[dict get $least $name] + max(0, int(round(($target - [dict get $base $name]) / $stage)))}]
        puts "clock_trunk: round $round $name [format %.1f $arrival] ps with [dict get $counts $name] stages, [format %.1f $stage] ps a stage, $wanted wanted"
        dict set counts $name $wanted
    }
}
apply_counts

# Trim each chain by the drive of one stage at a time
# A stage's delay depends on its own drive and on the load it puts on the
# stage before it, so each swap is tried and kept only if it brings its group
# closer. The top's registers follow the root of its tree, so only the chain
# ends are timed here.
set engine_root [lindex $engine_sinks 0]
set engine_root_pin [[$engine_root getInst] getName]/[[$engine_root getMTerm] getName]
set arrivals [aimed [measure slow SS]]
set engine_tree [expr {[dict get $arrivals engine] - [clock_arrival $engine_root_pin slow]}]
proc quick_measure {} {
    estimate_parasitics -placement
    set result [dict create engine [expr {[clock_arrival $::engine_root_pin slow] + $::engine_tree}]]
    foreach partition $::partitions {
        set name [lindex $partition 0]
        dict set result $name [expr {[clock_arrival $name/clk slow] + [partition_insertion_of $name SS slow]}]
    }
    aimed $result
}
proc chain_of {name} {
    dict get $::chains [expr {$name eq "engine" ? "engine_delay" : "${name}_delay"}]
}
set steps {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach name [dict keys $counts] {
        set miss [expr {$target - [dict get [quick_measure] $name]}]
        if {abs($miss) < 3.0} {
            continue
        }
        set inst [lindex [chain_of $name] [expr {$round - 1}]]
        if {$inst eq ""} {
            continue
        }
        set original [[$inst getMaster] getName]
        set best $original
        set best_miss $miss
        foreach step $steps {
            $inst swapMaster [[ord::get_db] findMaster $step]
            set trial [expr {$target - [dict get [quick_measure] $name]}]
            if {abs($trial) < abs($best_miss) - 1.0} {
                set best $step
                set best_miss $trial
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} {
            puts "clock_trunk: trim $name by [$inst getName] to $best, [format %+.1f $miss] ps to [format %+.1f $best_miss] ps"
            set changed 1
        }
    }
    detailed_placement
    if {!$changed} {
        break
    }
}

# Report the balance at both corners
foreach {scene corner} {slow SS fast FF} {
    dict for {name arrival} [measure $scene $corner] {
        puts "clock_trunk: $name registers at [format %.1f $arrival] ps at $scene with [dict get $counts $name] stages"
    }
}
