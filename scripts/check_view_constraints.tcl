# Driving cells in the constraints of the timing views

# The views are written with VIEW_WITHOUT_DRIVERS set, so that the chip's own
# driver is not counted twice. Read the level's constraints both ways: with the
# variable set no input may keep a driving cell, and without it the check must
# see the drivers, or it could not have seen a missing guard.
set platform $::env(FLOW_HOME)/platforms/asap7
set module $::env(MODULE)
set build build/$module

# Read the kit, the slow libraries and the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
    read_lef build/$block/$block.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $::env(BLOCKS) {
    read_liberty build/$block/${block}_slow.lib
}

proc driving_cells {sdc written} {
    read_sdc $sdc
    write_sdc $written
    set handle [open $written]
    set count [llength [regexp -all -inline -line {^\s*set_driving_cell\M} [read $handle]]]
    close $handle
    return $count
}

read_verilog $build/synth.v
link_design $module
set sdc $::env(SDC)
set failures 0

# Count the drivers of the views' session
set ::env(VIEW_WITHOUT_DRIVERS) 1
set view_count [driving_cells $sdc $build/view_constraints_views.sdc]
puts "check_view_constraints: $module: $view_count driving cells with the views' setting"
if {$view_count != 0} {
    puts "FAIL: $module: $sdc keeps $view_count driving cells in the timing views"
    incr failures
}

# Count them without the setting, as the flow reads them
set ::env(VIEW_WITHOUT_DRIVERS) 0
set flow_count [driving_cells $sdc $build/view_constraints_flow.sdc]
puts "check_view_constraints: $module: $flow_count driving cells in the flow"
if {$flow_count == 0} {
    puts "FAIL: $module: $sdc sets no driving cell in the flow, so this check saw none"
    incr failures
}

if {$failures == 0} {
    puts "check_view_constraints: $module: all checks pass"
} else {
    exit 1
}
