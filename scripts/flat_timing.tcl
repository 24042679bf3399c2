# Flat timing across the hierarchy

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $flow_home/platforms/asap7
set top       [expr {[info exists ::env(TOP)] ? $::env(TOP) : "impairment_engine"}]
set mode      $::env(MODE)
set corner    $::env(CORNER)
set out       [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat_timing"}]
set run       ${mode}_$corner
file mkdir $out
set report_file $out/$run.rpt
file delete -force $report_file $out/$run.summary

set failures {}
proc step {message} {
    puts "flat_timing: $message"
    flush stdout
}
proc fail {message} {
    puts "FAIL: $message"
    lappend ::failures $message
}
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
proc report {text} {
    set channel [open $::report_file a]
    puts $channel $text
    close $channel
}
proc figure {check} {
    lassign [dict get $::figures $check] worst tns count
    return "$worst ps (TNS $tns, $count)"
}
proc finish {result} {
    set summary "flat_timing $::top $::mode $::corner: $result [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
    report "\n$summary"
    foreach failure $::failures { report "FAIL: $failure" }
    set channel [open $::out/$::run.summary w]
    puts $channel $summary
    close $channel
    puts $summary
    exit [expr {[llength $::failures] ? 1 : 0}]
}
proc capture {command} {
    sta::redirect_string_begin
    set status [catch { uplevel #0 $command } result options]
    set text [sta::redirect_string_end]
    if {$status} { return -options $options $result }
    return $text
}

if {$mode ni {func shift}} { error "MODE must be func or shift, not '$mode'" }
if {$corner ni {SS TT FF}} { error "CORNER must be SS, TT or FF, not '$corner'" }
step "$top, mode $mode, corner $corner, report $report_file"

# Levels, their instances and SRAMs
set macros_of {
    impairment_engine {}
    impairment_slice  {fakeram_256x128 fakeram7_256x32}
    release_scheduler {fakeram_256x64}
}
set instances_of {}
if {$top eq "impairment_engine"} {
    set instances_of {
        impairment_slice  {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
        release_scheduler {u_scheduler}
    }
}
if {![dict exists $macros_of $top]} { error "TOP must be one of [dict keys $macros_of], not '$top'" }
set modules [list $top {*}[dict keys $instances_of]]
set macros [lsort -unique [concat {*}[lmap module $modules { dict get $macros_of $module }]]]

# List the netlists and parasitics
# Each entry of parasitics is a SPEF and the instance it belongs to, empty
# for the top's own nets.
# LEVEL_DIRS names another build folder for a level, as "level=folder".
set level_dirs [expr {[info exists ::env(LEVEL_DIRS)] ? $::env(LEVEL_DIRS) : ""}]
set dir_of {}
foreach module $modules {
    dict set dir_of $module build/$module
}
foreach pair $level_dirs {
    lassign [split $pair =] module dir
    if {![dict exists $dir_of $module]} { error "LEVEL_DIRS names '$module', which is no level of $top" }
    dict set dir_of $module $dir
    step "taking $module from $dir"
}
set netlists [lmap module $modules { string cat [dict get $dir_of $module]/final.v }]
set parasitics [list [list [dict get $dir_of $top]/final.spef ""]]
dict for {module instances} $instances_of {
    foreach instance $instances {
        lappend parasitics [list [dict get $dir_of $module]/final.spef $instance]
    }
}

# Apply a deliberate fault for the check's own test
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    step "applying $::env(MUTATION)"
    source $::env(MUTATION)
}

foreach file [concat $netlists [lsort -unique [lmap entry $parasitics { lindex $entry 0 }]]] {
    if {![file readable $file]} { error "cannot read $file" }
}

# Read the cells of this corner, then the SRAMs
# The SRAMs have a typical view only, which serves every corner.
sta::suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}

# Read the sequential cells with the clock gates' falling arc mended
# The kit puts a condition (ENA or SE) on that arc alone. Where it holds, as
# with scan_en at 1, the timer disables the gate's unconditional arc, so no
# rising edge leaves the gate and the registers behind it lose their clock.
# A copy without the condition is read instead.
set mended $out/liberty_$run
file mkdir $mended
foreach vt {LVT RVT SLVT} {
    set file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} { error "no clock gate arc to mend in $file" }
    set copy $mended/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
    step "mended $count clock gate arcs of [file tail $file]"
}
file delete -force $mended
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
step "read Liberty of $corner and [llength $macros] SRAMs"

# Read every level's netlist and link the top
# Fillers and taps have no Liberty and become black boxes, so the warning is
# held back here and the black boxes are counted below instead.
sta::suppress_msg 198
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top
step "linked $top from [join $netlists {, }]"

# Check each partition instance
dict for {module instances} $instances_of {
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1} {
            fail "no instance $instance in $top"
        } elseif {[get_property $cell ref_name] ne $module} {
            fail "$instance is a [get_property $cell ref_name], not a $module"
        }
    }
}

# Count leaf cells by level and find black boxes
# Only physical cells may lack a timing model. A macro or cell without one
# would drop every path through it.
set level_names [concat {*}[dict values $instances_of]]
set leaf_count {}
set black_boxes {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    set level [lindex [split [get_full_name $instance] /] 0]
    if {$level ni $level_names} { set level $top }
    dict incr leaf_count $level
    set cell [$instance cell]
    if {[$cell liberty_cell] eq "NULL"} {
        set cell_name [get_name $cell]
        if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell_name]} {
            dict incr black_boxes $cell_name
        }
    }
}
$leaves finish
dict for {level count} $leaf_count {
    step "$level: $count leaf cells"
}
foreach level [concat $top $level_names] {
    if {![dict exists $leaf_count $level]} { fail "$level holds no leaf cell" }
}
dict for {cell_name count} $black_boxes {
    fail "$count instances of $cell_name have no Liberty"
}

# Read the parasitics of each level
# A warning here means that a name in the SPEF matched nothing in the
# netlist, so every one fails the run.
proc read_parasitics {} {
    foreach entry $::parasitics {
        lassign $entry file instance
        if {$instance eq ""} {
            set text [capture [list read_spef $file]]
        } else {
            set text [capture [list read_spef -path $instance $file]]
        }
        set warnings [regexp -all -line {^(Warning|Error)} $text]
        if {$warnings} {
            puts [join [lrange [split [string trim $text] \n] 0 4] \n]
            fail "$warnings warnings reading $file[expr {$instance eq "" ? "" : " for $instance"}]"
        }
    }
}
read_parasitics
step "read [llength $parasitics] SPEF files"

# Read the constraints of the mode with clocks propagated
# Mode shift holds scan_en at 1 as sign-off's HOLD_SCAN_EN does, and the
# top's SDC holds test_mode at 1 in it.
set ::clock_tree_built 1
set ::env(HOLD_SCAN_EN) [expr {$mode eq "shift"}]
set sdc constraints/$top/$mode.sdc
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
step "read $sdc"

# Derate the SRAMs by 10% each way
# The top's SDC sees the partitions as timing views and derates no SRAM, but
# flat timing reaches the SRAMs, which have a typical view only. Each
# partition's own SDC derates them so.
set sram_cells [get_lib_cells -quiet [lmap macro $macros { string cat */$macro }]]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Read the parasitics again
# The SDC asks for clock arrivals after its loads are set, and the reduced
# nets that the timer then keeps would miss any later change.
read_parasitics

# Check that every driven net is annotated
# A driver whose net reaches no load has no wire and no SPEF entry, so it
# is counted apart. Any other unannotated driver fails, as does a driver
# whose parasitics miss some of its loads (listed below it, indented twice).
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set section ""
set dangling 0
set missed {}
set found {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set found $kind $count
        continue
    }
    if {[string trim $line] eq "" || [string match "  *" $line]} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { error "unread line in the annotation report: $line" }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name from the annotation report" }
    if {$section eq "unannotated"} {
        set loads 0
        set net [$pin net]
        if {$net ne "NULL"} {
            set connected [$net connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
            }
            $connected finish
        }
        if {$loads == 0} {
            incr dangling
            continue
        }
    }
    set level [lindex [split $name /] 0]
    if {$level ni $level_names} { set level $top }
    dict incr missed [list $level $section]
}
if {[dict size $found] != 2} { error "the annotation report has no driver counts" }
step "parasitics: [dict get $found unannotated] unannotated drivers ($dangling without a load), [dict get $found {partially unannotated}] partially unannotated"
report "Flat timing of $top, mode $mode, corner $corner"
report "Netlists: [join $netlists {, }]"
report "Parasitics: [join [lmap entry $parasitics { lassign $entry file instance; expr {$instance eq "" ? $file : "$file at $instance"} }] {, }]"
report "Constraints: $sdc with clocks propagated and HOLD_SCAN_EN=$::env(HOLD_SCAN_EN)"
report "Leaf cells: [join [lmap {level count} $leaf_count { string cat "$level $count" }] {, }]"
report "[join [regexp -all -inline -line {^Found .*$} $annotation] \n]\n"
dict for {key count} $missed {
    lassign $key level kind
    fail "$level: $count $kind drivers"
}

# Stop here on a miss, because slack without every level's parasitics
# would mislead.
if {[dict size $missed]} {
    finish "parasitics incomplete, not timed"
}

# Check the test controls
# A port's value is checked where it is held, and on every cell pin and
# port of the net that enters each partition. A partition alone leaves
# test_mode free, so only the top checks it.
set held [dict create scan_en [expr {$mode eq "shift"}]]
if {$top eq "impairment_engine"} { dict set held test_mode [expr {$mode eq "shift"}] }
dict for {port value} $held {
    set seen [sta::pin_case_logic_value [sta::find_pin $port]]
    if {$seen ne $value} {
        fail "$port is held at '$seen' in mode $mode, not $value"
    }
    foreach instance $level_names {
        set pin [sta::find_pin $instance/$port]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} {
            fail "no net at $instance/$port"
            continue
        }
        set checked 0
        set wrong {}
        set connected [[$pin net] connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_leaf] && ![$other is_top_level_port]} continue
            incr checked
            set reached [sta::pin_sim_logic_value $other]
            if {$reached ne $value} { lappend wrong "[get_full_name $other]=$reached" }
        }
        $connected finish
        if {!$checked || [llength $wrong]} {
            fail "$instance/$port is not $value in mode $mode on its net: [lrange $wrong 0 2]"
        }
    }
}
step "test controls: [join [lmap {port value} $held { string cat $port=$value }] {, }][expr {[llength $level_names] ? " at the top and in every partition" : ""}]"

# Check that every register sees a rising clock edge
set registers [all_registers -edge_triggered -clock_pins]
set unclocked [lmap pin $registers {
    if {[get_property $pin arrival_max_rise] ne "-INF"} continue
    get_full_name $pin
}]
step "[expr {[llength $registers] - [llength $unclocked]}] of [llength $registers] register clock pins see a rising edge"
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers get no rising clock edge, such as [lindex $unclocked 0]"
}

# Time every path
# Setup is judged at the slow corner alone, hold at every corner.
set judged [expr {$corner eq "SS" ? {max min} : {min}}]
set figures {}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    dict set figures $check [list [ps $worst] [ps $tns] $violations]
    step [format "%s: worst %s ps, TNS %s ps, %d violating endpoints%s" $check [ps $worst] [ps $tns] $violations \
              [expr {$side in $judged ? "" : " (not judged at $corner)"}]]
    if {$side in $judged && $worst < 0.0} {
        fail "$check slack [ps $worst] ps in $mode at $corner, $violations endpoints"
    }
}

# Write the report
dict for {check values} $figures {
    lassign $values worst tns violations
    report [format "%-5s worst %8s ps  TNS %10s ps  %6d violating endpoints" $check $worst $tns $violations]
}
report ""
report [capture {report_clock_properties}]
report [capture {report_clock_skew -setup -digits 1}]
report [capture {report_clock_skew -hold -digits 1}]
foreach side {max min} {
    report [capture [list report_checks -path_delay $side -group_path_count 3 -digits 1 -fields {slew cap fanout}]]
}

# Report the worst paths that cross a partition boundary
set across {}
if {[llength $level_names]} {
    set boundary [get_pins -of_objects [get_cells $level_names]]
    step "[llength $boundary] partition pins"
    foreach {side check} {max setup min hold} {
        set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $crossing]} {
            fail "no $check path crosses a partition boundary"
            continue
        }
        set path [lindex $crossing 0]
        lappend across "$check [ps [$path slack]] ps"
        step [format "worst %s path across a boundary: %s ps, %s to %s" $check [ps [$path slack]] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report "Worst $check paths across a partition boundary"
        report [capture [list report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
                             -digits 1 -fields {slew cap fanout}]]
    }
} else {
    step "$top holds no partition, so no path crosses a boundary"
}

# Summarize the run
finish "setup [figure setup] hold [figure hold][expr {[llength $across] ? ", across partitions [join $across {, }]" : ""}]"
