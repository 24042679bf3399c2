# Scan chain stitching by location

set block [ord::get_db_block]
set chain_ports $::env(SCAN_CHAINS)

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < [llength $chain_ports]} {
    error "scan: [llength $flops] scan flops for [llength $chain_ports] chains"
}

# Order them in a serpentine of 10 um bands from south to north
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set ordered {}
foreach flop [lsort -integer -index 2 $flops] {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
}
set direction increasing
foreach key [lsort -integer [dict keys $bands]] {
    foreach flop [lsort -integer -$direction -index 1 [dict get $bands $key]] {
        lappend ordered [lindex $flop 0]
    }
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
}

# Split the serpentine into chains of equal length
set chain_count [llength $chain_ports]
set length [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
set chain 0
foreach index $chain_ports {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    incr chain

    # Feed the first flop from scan_in
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
        error "scan: port scan_in\[$index\] not found"
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Take scan_out off its tie cell and onto the last flop
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        error "scan: port scan_out\[$index\] not found"
    }
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                set in_use 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        set in_use 1
                    }
                }
                if {!$in_use} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        $scan_out disconnect
        if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $previous
    puts "scan: chain $index has [llength $members] flops"
}
