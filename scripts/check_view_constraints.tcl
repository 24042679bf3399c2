# Driving cells in the constraints of the timing views

# The views are written with VIEW_WITHOUT_DRIVERS set, so that the chip's own
# driver is not counted twice. Read the level's constraints both ways: with the
# variable set no input may keep a driving cell, and without it the check must
# see the drivers, or it could not have seen a missing guard.
source flow/load.tcl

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
