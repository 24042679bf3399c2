# Libraries and design

set platform $::env(FLOW_HOME)/platforms/asap7
set module   $::env(MODULE)
set build    build/$module

# Read technology, cells and macros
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

# Read one corner, the slow one unless CORNER says otherwise
# Each session holds a single corner, because a view written with several
# loaded takes the slow clock-to-output at the fast corner too.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set role [dict get {SS slow TT typical FF fast} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $::env(BLOCKS) {
    read_liberty build/$block/${block}_${role}.lib
}

# Read the netlist or a saved stage
proc load_design {odb} {
    if {$odb eq ""} {
        read_verilog $::build/synth.v
        link_design $::module
    } else {
        read_db $odb
    }
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Keep fractional drives, scan and clock gate cells out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
