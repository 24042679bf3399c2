# Partitions drawing twenty times their power

dict for {tile_name watts} $tile_watts {
    dict set tile_watts $tile_name [expr {$watts * 20}]
}
