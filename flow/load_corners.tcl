# Libraries of several corners

set platform $::env(FLOW_HOME)/platforms/asap7
set module   $::env(MODULE)
set build    build/$module
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set role_of  {SS slow TT typical FF fast}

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

# Read each corner under its own name
# Repair after the tree times the slow and fast corners in one session. Views
# are never written from such a session (flow/final_views.tcl reads one).
define_corners {*}[lmap corner $corners { dict get $role_of $corner }]
foreach corner $corners {
    set role [dict get $role_of $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $role $platform/lib/NLDM/$macro.lib
    }
    foreach block $::env(BLOCKS) {
        read_liberty -corner $role build/$block/${block}_${role}.lib
    }
}

# Read a saved stage
proc load_design {odb} {
    read_db $odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
