# Synthesis of one level

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sources    $::env(SYNTH_SOURCES)
set sdc_file   $::env(SYNTH_SDC)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Bar cells without a scan twin or outside the platform's set
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Keep every register of the source, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set read_args [list -top $top]
foreach module $blackboxes {
    lappend read_args -blackbox $module
}
foreach parameter $parameters {
    lappend read_args -parameter $parameter
}
read_rtl {*}$read_args {*}$sources
read_sdc -read_dir $::env(SDC_DIR) $sdc_file

# Gate groups of registers that share an enable
# The reset synchronizers stay on the free clock, so that reset release never waits on a gate.
set_dont_use -unless_named ICGx2_ASAP7_75t_R
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -max_bits 32 -except {*reset_sync*}

# Keep instantiated clock gates, also those that are always on
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_wns > $out_dir/synth_timing.rpt
report_tns >> $out_dir/synth_timing.rpt
report_checks -path_count 5 >> $out_dir/synth_timing.rpt
report_results
