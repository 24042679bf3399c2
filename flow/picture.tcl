# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set module   $::env(MODULE)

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
read_def build/$module/final.def

# Drop the power grid and its pins from this session so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}

# Keep the longer side near 1400 pixels, where cells still show and the file stays small
set die [[ord::get_db_block] getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longest / 1400.0}] build/$module/picture.png
