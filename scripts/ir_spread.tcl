# Engine static IR drop with spread partitions

set rail $::env(RAIL)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/ir_spread"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/impairment_engine/final.odb"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/impairment_engine"}]
set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "signoff/impairment_engine.bumps.toml"}]
set tile_um [expr {[info exists ::env(TILE_UM)] ? $::env(TILE_UM) : 10.8}]
set platform $::env(FLOW_HOME)/platforms/asap7
set supply 0.7
set top_limit 2.0

set failures {}
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}
proc defer {message} {
    puts "FAIL: $message"
    lappend ::failures $message
}
proc need {path} {
    if {![file readable $path]} {
        fail "missing input $path"
    }
    return $path
}
proc stamp {path} {
    return "$path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -timezone :UTC] UTC)"
}
proc add {name key watts} {
    upvar $name table
    if {[dict exists $table $key]} {
        set watts [expr {[dict get $table $key] + $watts}]
    }
    dict set table $key $watts
}
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

if {$rail ni {VDD VSS}} {
    fail "RAIL is $rail, not VDD or VSS"
}
file mkdir $out
file delete -force $out/$rail.json
puts "ir_spread: $rail, top layout [stamp [need $top_odb]]"
read_db $top_odb
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the layer resistances
# setRC.tcl gives M1 to M7 per micron at the layer's minimum width, and each
# via per cut, in the Liberty's kilohms. It gives nothing for M8 and M9, so
# those come from the first RESOVER row of the platform's extraction rules
# (rcx_patterns.rules, Metal 8 and Metal 9, also kilohms per micron at a
# width of 0.04 um), as the flow's own load script sets them.
set per_micron {}
set per_cut {}
set handle [open [need $platform/setRC.tcl]]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kilohms]} {
        dict set per_micron $layer $kilohms
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
        dict set per_cut $layer $kilohms
    }
}
close $handle
set handle [open [need $platform/rcx_patterns.rules]]
set rules [read $handle]
close $handle
foreach {layer metal} {M8 8 M9 9} {
    if {![regexp "\nMetal $metal RESOVER 0\nDIST count \\d+ width (\\S+)\n\\S+ \\S+ \\S+ (\\S+)\n" $rules -> width kilohms]} {
        fail "no Metal $metal RESOVER table in $platform/rcx_patterns.rules"
    }
    dict set per_micron $layer $kilohms
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $per_micron $layer]} {
        fail "no resistance for $layer"
    }
    set tech_layer [$tech findLayer $layer]
    set sheet [expr {[dict get $per_micron $layer] * 1000.0 * [um [$tech_layer getWidth]]}]
    puts [format "ir_spread: %s %.4f ohm/sq (was %.4f)" $layer $sheet [$tech_layer getResistance]]
    $tech_layer setResistance $sheet
}
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $per_cut $layer]} {
        fail "no resistance for $layer"
    }
    set tech_layer [$tech findLayer $layer]
    set ohms [expr {[dict get $per_cut $layer] * 1000.0}]
    puts [format "ir_spread: %s %.2f ohm a cut (was %.2f)" $layer $ohms [$tech_layer getResistance]]
    $tech_layer setResistance $ohms
}

# Collect the partitions
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is placed [$inst getOrient], and only R0 is handled"
    }
    dict lappend partitions [$master getName] $inst
}
if {![dict size $partitions]} {
    fail "no partition in $top_odb"
}

# Read the size of a cell master
# SRAMs of the partitions have no master in the top's database, so their
# size is read from the platform's LEF.
set sizes {}
proc master_size {name} {
    if {[dict exists $::sizes $name]} {
        return [dict get $::sizes $name]
    }
    set master [$::db findMaster $name]
    if {$master ne "NULL"} {
        set size [list [$master getWidth] [$master getHeight]]
    } else {
        set lef $::platform/lef/$name.lef
        if {![file readable $lef]} {
            fail "no master and no LEF for cell $name"
        }
        set handle [open $lef]
        set text [read $handle]
        close $handle
        if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
            fail "no SIZE in $lef"
        }
        set size [list [expr {round($width * $::dbu)}] [expr {round($height * $::dbu)}]]
    }
    dict set ::sizes $name $size
    return $size
}

# Read an instance power table
# Returns a dict of instance name to watts, names without escapes.
proc read_power {path} {
    set handle [open [need $path]]
    if {[gets $handle] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "$path: unexpected header"
    }
    set table {}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "$path:$number: unparsed line: $line"
        }
        dict set table [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
    }
    close $handle
    return $table
}

# Read the sign-off power figure and SRAM adders of a level
# The sign-off adds a fixed power to each instance of a macro named under
# macro_mw in the level's configuration, on top of the table's figure.
proc read_signoff {run level} {
    set report [need $run/report.json]
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> power_mw]} {
        fail "$report: no power_mw figure"
    }
    set config [need signoff/$level.toml]
    if {[catch {exec python3 -c {
import sys, tomllib
adders = {}
def read(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        read(name)
    adders.update(data.get("power", {}).get("macro_mw", {}))
read(sys.argv[1])
for name, value in adders.items():
    print(name, float(value))
} $config} adders]} {
        fail "$config: cannot read macro_mw: $adders"
    }
    return [list $power_mw [string map {\n " "} $adders]]
}

# Bin a partition's power into tiles
# Tiles of 10.8 um from the partition's origin are 40 rows high, so their
# edges never cut the partitions' M6 straps at a 5.4 um pitch and each holds
# two of each rail. They are as wide as the pitch of the top's M7 straps
# that land on those pins, so the current enters the top's grid about where
# the cells draw it. A last column or row takes what is left.
proc bin_partition {level def run} {
    set master [$::db findMaster $level]
    set width [$master getWidth]
    set height [$master getHeight]
    set pitch [expr {round($::tile_um * $::dbu)}]
    set columns [expr {max(1, round(double($width) / $pitch))}]
    set rows [expr {max(1, round(double($height) / $pitch))}]
    set xs {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend xs [expr {$column * $pitch}]
    }
    lappend xs $width
    set ys {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend ys [expr {$row * $pitch}]
    }
    lappend ys $height
    puts "ir_spread: $level [format %.2f [um $width]] x [format %.2f [um $height]] um in $columns x $rows tiles"

    # Read the cell places
    set power [read_power $run/power/instances.tsv]
    lassign [read_signoff $run $level] power_mw adders
    set handle [open [need $def]]
    set places {}
    set number 0
    set in_components 0
    while {[gets $handle line] >= 0} {
        incr number
        if {!$in_components} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units] && $units != $::dbu} {
                fail "$def: $units units a micron, the top has $::dbu"
            }
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]
                && ($x1 != 0 || $y1 != 0 || $x2 != $width || $y2 != $height)} {
                fail "$def: die ($x1 $y1) ($x2 $y2) is not the master's 0 0 $width $height"
            }
            set in_components [string match "COMPONENTS *" $line]
            continue
        }
        if {$line eq "END COMPONENTS"} {
            break
        }
        if {![regexp {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS|E|W|FE|FW) ;$} \
                  $line -> name cell x y orient]} {
            fail "$def:$number: unparsed component: $line"
        }
        dict set places [string map {\\ {}} $name] [list $cell $x $y $orient]
    }
    close $handle
    if {!$in_components} {
        fail "$def: no COMPONENTS section"
    }

    # Match the table to the layout
    set missing [dict keys [dict remove $power {*}[dict keys $places]]]
    set unpowered [dict keys [dict remove $places {*}[dict keys $power]]]
    if {[llength $missing]} {
        defer "$level: [llength $missing] instances of the power table are not in $def, such as [lrange $missing 0 2]"
    }
    if {[llength $unpowered]} {
        defer "$level: [llength $unpowered] instances of $def are not in the power table, such as [lrange $unpowered 0 2]"
    }

    # Spread each cell's power over the tiles it covers
    set tiles {}
    set table_watts 0.0
    set adder_watts 0.0
    set sram_count 0
    dict for {name row} $power {
        lassign $row cell watts
        if {![dict exists $places $name]} {
            continue
        }
        if {[dict exists $adders $cell]} {
            set watts [expr {$watts + [dict get $adders $cell] / 1000.0}]
            set adder_watts [expr {$adder_watts + [dict get $adders $cell] / 1000.0}]
            incr sram_count
        }
        set table_watts [expr {$table_watts + $watts}]
        if {$watts == 0.0} {
            continue
        }
        lassign [dict get $places $name] cell x y orient
        lassign [master_size $cell] cell_width cell_height
        if {$orient in {E W FE FW}} {
            lassign [list $cell_height $cell_width] cell_width cell_height
        }
        set x2 [expr {$x + $cell_width}]
        set y2 [expr {$y + $cell_height}]
        set first_column [expr {min($columns - 1, max(0, $x / $pitch))}]
        set last_column [expr {min($columns - 1, max(0, ($x2 - 1) / $pitch))}]
        set first_row [expr {min($rows - 1, max(0, $y / $pitch))}]
        set last_row [expr {min($rows - 1, max(0, ($y2 - 1) / $pitch))}]
        if {$first_column == $last_column && $first_row == $last_row} {
            add tiles "$first_column $first_row" $watts
            continue
        }
        set area [expr {double($cell_width) * $cell_height}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set dx [expr {min($x2, [lindex $xs $column+1]) - max($x, [lindex $xs $column])}]
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set dy [expr {min($y2, [lindex $ys $row+1]) - max($y, [lindex $ys $row])}]
                if {$dx > 0 && $dy > 0} {
                    add tiles "$column $row" [expr {$watts * $dx * $dy / $area}]
                }
            }
        }
    }
    puts [format "ir_spread: %s table %.4f mW with %.4f mW added to %d SRAMs, sign-off figure %.4f mW" \
              $level [expr {($table_watts - $adder_watts) * 1000}] [expr {$adder_watts * 1000}] $sram_count $power_mw]

    # Cut the partition's supply pins into tiles
    set pieces {}
    foreach mterm [$master getMTerms] {
        set net_name [$mterm getName]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                for {set column 0} {$column < $columns} {incr column} {
                    set left [expr {max([$box xMin], [lindex $xs $column])}]
                    set right [expr {min([$box xMax], [lindex $xs $column+1])}]
                    if {$right <= $left} {
                        continue
                    }
                    for {set row 0} {$row < $rows} {incr row} {
                        set bottom [expr {max([$box yMin], [lindex $ys $row])}]
                        set top [expr {min([$box yMax], [lindex $ys $row+1])}]
                        if {$top > $bottom} {
                            dict lappend pieces "$column $row" [list $net_name $layer $left $bottom $right $top]
                        }
                    }
                }
            }
        }
    }

    # Move the power of a tile that holds no piece of a rail to the nearest that holds both
    set fed {}
    dict for {tile shapes} $pieces {
        set names [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        if {"VDD" in $names && "VSS" in $names} {
            lappend fed $tile
        }
    }
    if {![llength $fed]} {
        fail "$level: no tile holds pieces of both VDD and VSS pins"
    }
    set moved 0
    dict for {tile watts} $tiles {
        if {$tile in $fed} {
            continue
        }
        lassign $tile column row
        set best ""
        foreach candidate $fed {
            lassign $candidate other_column other_row
            set dx [expr {[lindex $xs $other_column] + [lindex $xs $other_column+1] - [lindex $xs $column] - [lindex $xs $column+1]}]
            set dy [expr {[lindex $ys $other_row] + [lindex $ys $other_row+1] - [lindex $ys $row] - [lindex $ys $row+1]}]
            set distance [expr {double($dx) * $dx + double($dy) * $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        add tiles $best $watts
        dict unset tiles $tile
        incr moved
    }
    if {$moved} {
        puts "ir_spread: $level: $moved tiles without pins of both rails gave their power to the nearest tile with them"
    }

    # Check the tiles against the sign-off figure
    set tile_watts 0.0
    dict for {tile watts} $tiles {
        set tile_watts [expr {$tile_watts + $watts}]
    }
    if {abs($tile_watts * 1000 - $power_mw) > 1e-6 * $power_mw} {
        defer [format "%s: tiles draw %.6f mW, its sign-off report %.6f mW" $level [expr {$tile_watts * 1000}] $power_mw]
    }
    puts [format "ir_spread: %s tiles draw %.4f mW in all, %d tiles with pins" $level [expr {$tile_watts * 1000}] [llength $fed]]
    return [list $xs $ys $pieces $fed $tiles $power_mw]
}

# Bin each partition's power
set tile_watts {}
set tile_boxes {}
set partition_power {}
set binned {}
set inputs {}
dict for {level instances} $partitions {
    set def [expr {[info exists ::env(DEF_$level)] ? $::env(DEF_$level) : "build/$level/final.def"}]
    set run [expr {[info exists ::env(RUN_$level)] ? $::env(RUN_$level) : "build/signoff/$level"}]
    lappend inputs "$level layout [stamp [need $def]]" "$level power [stamp [need $run/power/instances.tsv]]"
    puts "ir_spread: $level layout [stamp $def]"
    puts "ir_spread: $level power [stamp $run/power/instances.tsv]"
    dict set binned $level [bin_partition $level $def $run]
    dict set partition_power $level [lindex [dict get $binned $level] 5]
}

# Write a tile master for each tile with pins
# This build of the layout tool has no dbMTerm or dbMPin create, so the
# masters go through a LEF of their own.
set lef [open $out/$rail.tiles.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {level data} $binned {
    lassign $data xs ys pieces fed tiles
    foreach tile $fed {
        lassign $tile column row
        set left [lindex $xs $column]
        set bottom [lindex $ys $row]
        set master_name [format "%s_tile_%02d_%02d" $level $column $row]
        puts $lef "MACRO $master_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
        puts $lef [format "  SIZE %.3f BY %.3f ;" [um [expr {[lindex $xs $column+1] - $left}]] [um [expr {[lindex $ys $row+1] - $bottom}]]]
        foreach {net_name use} {VDD POWER VSS GROUND} {
            puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
            foreach shape [dict get $pieces $tile] {
                lassign $shape shape_net layer x1 y1 x2 y2
                if {$shape_net eq $net_name} {
                    puts $lef "      LAYER [$layer getName] ;"
                    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" \
                                   [um [expr {$x1 - $left}]] [um [expr {$y1 - $bottom}]] [um [expr {$x2 - $left}]] [um [expr {$y2 - $bottom}]]]
                }
            }
            puts $lef "    END\n  END $net_name"
        }
        puts $lef "END $master_name\n"
    }
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/$rail.tiles.lef

# Place the tiles over each partition and remove the partition
dict for {level instances} $partitions {
    lassign [dict get $binned $level] xs ys pieces fed tiles
    foreach inst $instances {
        set origin [$inst getLocation]
        set name [$inst getName]
        foreach tile $fed {
            lassign $tile column row
            set master [$db findMaster [format "%s_tile_%02d_%02d" $level $column $row]]
            set tile_name [format "%s_tile_%02d_%02d" $name $column $row]
            if {$master eq "NULL"} {
                fail "no master for $tile_name in $out/$rail.tiles.lef"
            }
            if {[$block findInst $tile_name] ne "NULL"} {
                fail "instance $tile_name exists already"
            }
            set tile_inst [odb::dbInst_create $block $master $tile_name]
            $tile_inst setLocation [expr {[lindex $origin 0] + [lindex $xs $column]}] [expr {[lindex $origin 1] + [lindex $ys $row]}]
            $tile_inst setPlacementStatus FIRM
            foreach net_name {VDD VSS} {
                [$tile_inst findITerm $net_name] connect [$block findNet $net_name]
            }
            dict set tile_watts $tile_name [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : 0.0}]
            set bbox [$tile_inst getBBox]
            dict set tile_boxes $tile_name [list $name [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
        }
        odb::dbInst_destroy $inst
        puts "ir_spread: $name replaced by [llength $fed] tiles"
    }
}

# Apply a deliberate fault for the check's own test
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    puts "ir_spread: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

# Write the tiles
set handle [open $out/$rail.tiles.tsv w]
puts $handle "tile\tpartition\tx1_um\ty1_um\tx2_um\ty2_um\tpower_w"
dict for {tile_name watts} $tile_watts {
    puts $handle [join [list $tile_name {*}[dict get $tile_boxes $tile_name] $watts] \t]
}
close $handle

# Set the power of every cell and tile
set top_power [read_power $top_run/power/instances.tsv]
lappend inputs "top power [stamp $top_run/power/instances.tsv]"
puts "ir_spread: top power [stamp $top_run/power/instances.tsv]"
set escaped {}
set layout_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $tile_watts $name]} {
        continue
    }
    incr layout_cells
    if {[string first \\ $name] >= 0} {
        dict set escaped [string map {\\ {}} $name] $name
    }
}
set top_watts 0.0
set unplaced {}
set powered {}
set matched 0
dict for {name row} $top_power {
    lassign $row cell watts
    if {[dict exists $partitions $cell]} {
        if {$watts != 0.0} {
            puts "ir_spread: note: the top's table gives $name $watts W, which its tiles replace"
        }
        continue
    }
    if {[dict exists $escaped $name]} {
        set name [dict get $escaped $name]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend unplaced $name
        continue
    }
    incr matched
    if {$watts != 0.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        dict set powered [$inst getName] 1
        set top_watts [expr {$top_watts + $watts}]
    }
}
if {[llength $unplaced]} {
    defer "[llength $unplaced] instances of the top's power table are not in $top_odb, such as [lrange $unplaced 0 2]"
}
if {$matched != $layout_cells} {
    defer "[expr {$layout_cells - $matched}] instances of $top_odb are not in the top's power table"
}
set tiles_total 0.0
dict for {tile_name watts} $tile_watts {
    set_pdnsim_inst_power -inst $tile_name -power $watts
    set tiles_total [expr {$tiles_total + $watts}]
}
puts [format "ir_spread: top cells %.4f mW, partition tiles %.4f mW, %.4f mW in all" \
          [expr {$top_watts * 1000}] [expr {$tiles_total * 1000}] [expr {($top_watts + $tiles_total) * 1000}]]

# Feed the grid at the bumps
# Each feed point must lie on an M9 strap of its rail, and it feeds a
# square as wide as that strap.
set straps {}
foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set handle [open [need $bumps]]
set points {}
set in_rail 0
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^sources\.(\S+) = \[$} $line -> name]} {
        set in_rail [expr {$name eq $rail ? 1 : -1}]
        continue
    }
    if {$in_rail == 0} {
        continue
    }
    if {$line eq "\]"} {
        set in_rail 0
        continue
    }
    if {![regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],$} $line -> layer x y]} {
        fail "$bumps:$number: unparsed line: $line"
    }
    if {$in_rail == 1} {
        lappend points [list $layer $x $y]
    }
}
close $handle
lappend inputs "bumps [stamp $bumps]"
if {![llength $points]} {
    fail "$bumps: no sources.$rail"
}
set handle [open $out/$rail.vsrc w]
foreach point $points {
    lassign $point layer x y
    if {$layer ne "M9"} {
        fail "$bumps: a $rail feed point on $layer, not M9"
    }
    set size ""
    foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x * $dbu >= $x1 && $x * $dbu <= $x2 && $y * $dbu >= $y1 && $y * $dbu <= $y2} {
            set size [um [expr {min($x2 - $x1, $y2 - $y1)}]]
            break
        }
    }
    if {$size eq ""} {
        fail "$bumps: the $rail feed point ($x, $y) lies on no M9 strap of $rail"
    }
    puts $handle "$x, $y, $size, [expr {$rail eq "VDD" ? $supply : 0.0}]"
}
close $handle
puts "ir_spread: $rail fed at [llength $points] points on M9 from [stamp $bumps]"

# Solve the rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set start [clock seconds]
if {[catch {analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv -error_file $out/$rail.grid_errors.txt} message]} {
    fail "analyze_power_grid on $rail: $message"
}
puts "ir_spread: $rail solved in [expr {[clock seconds] - $start}] s"

# Find the worst pin, and the worst of the top's own cells
set handle [open [need $out/$rail.voltage.csv]]
if {[gets $handle] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$out/$rail.voltage.csv: unexpected header"
}
set worst {"" 0 0 -1.0}
set worst_cell {"" 0 0 -1.0}
set worst_tiles {}
set pins 0
set tile_pins 0
while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "$out/$rail.voltage.csv: unparsed line: $line"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    incr pins
    if {$drop > [lindex $worst 3]} {
        set worst [list $name $x $y $drop]
    }
    if {[dict exists $tile_watts $name]} {
        incr tile_pins
        set partition [lindex [dict get $tile_boxes $name] 0]
        if {![dict exists $worst_tiles $partition] || $drop > [lindex [dict get $worst_tiles $partition] 3]} {
            dict set worst_tiles $partition [list $name $x $y $drop]
        }
    } elseif {[dict exists $powered $name] && $drop > [lindex $worst_cell 3]} {
        set worst_cell [list $name $x $y $drop]
    }
}
close $handle
if {$tile_pins != [dict size $tile_watts]} {
    defer "$rail: $tile_pins tile pins in the voltage file, [dict size $tile_watts] tiles placed"
}
if {[lindex $worst_cell 0] eq ""} {
    defer "$rail: no powered cell of the top in the voltage file"
}

# Report the rail
lassign $worst name x y drop
set percent [expr {100.0 * $drop / $supply}]
set place [format "%s (%.3f, %.3f)" $name $x $y]
puts [format "ir_spread: %s worst drop %.2f mV, %.3f %% of %.1f V, at %s, of %d pins" $rail [expr {$drop * 1000}] $percent $supply $place $pins]
lassign $worst_cell cell_name cell_x cell_y cell_drop
set cell_place [format "%s (%.3f, %.3f)" $cell_name $cell_x $cell_y]
puts [format "ir_spread: %s worst of the top's cells %.2f mV, %.3f %%, at %s" $rail [expr {$cell_drop * 1000}] [expr {100.0 * $cell_drop / $supply}] $cell_place]
dict for {partition entry} $worst_tiles {
    lassign $entry tile_name tile_x tile_y tile_drop
    puts [format "ir_spread: %s worst tile of %s %.2f mV, %.3f %%, at %s (%.3f, %.3f)" \
              $rail $partition [expr {$tile_drop * 1000}] [expr {100.0 * $tile_drop / $supply}] $tile_name $tile_x $tile_y]
}
set over_limit [expr {$percent > $top_limit}]
if {$over_limit} {
    puts [format "FAIL: %s: top drop %.3f %% over %g %%" $rail $percent $top_limit]
}

# Write the result for the sum with the partitions
set handle [open $out/$rail.json w]
puts $handle "{"
puts $handle "  \"kind\": \"ir_spread\","
puts $handle "  \"module\": \"[$block getName]\","
puts $handle "  \"rail\": \"$rail\","
puts $handle [format "  \"supply_v\": %g," $supply]
puts $handle [format "  \"pct\": %.5f," $percent]
puts $handle [format "  \"mv\": %.3f," [expr {$drop * 1000}]]
puts $handle [format "  \"limit\": %g," $top_limit]
puts $handle "  \"at\": [quote $place],"
puts $handle [format "  \"top_cell\": {\"pct\": %.5f, \"mv\": %.3f, \"at\": %s}," [expr {100.0 * $cell_drop / $supply}] [expr {$cell_drop * 1000}] [quote $cell_place]]
puts $handle "  \"partitions\": {[join [lmap {partition entry} $worst_tiles { format {"%s": {"pct": %.5f, "at": %s}} $partition [expr {100.0 * [lindex $entry 3] / $supply}] [quote [lindex $entry 0]] }] {, }]},"
puts $handle [format "  \"tile_um\": %g," $tile_um]
puts $handle "  \"partition_power_mw\": {[join [lmap {level power_mw} $partition_power { format {"%s": %.4f} $level $power_mw }] {, }]},"
puts $handle "  \"inputs\": \[[join [lmap input $inputs { quote $input }] {, }]\],"
puts $handle "  \"failures\": \[[join [lmap failure $failures { quote $failure }] {, }]\]"
puts $handle "}"
close $handle

if {[llength $failures] || $over_limit} {
    puts "ir_spread: $rail FAIL"
    exit 1
}
puts "ir_spread: $rail pass"
