# Routing demand of a global route, in tiles

set database $::env(CONGESTION_DATABASE)
set tiles_csv $::env(CONGESTION_TILES)
set groups_csv $::env(CONGESTION_GROUPS)
set tile_um 5.0
set layers {M2 M3 M4 M5 M6 M7}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($tile_um * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows [expr {([$die yMax] + $tile - 1) / $tile}]

# Track capacity of a tile, summed over the signal layers
set capacity 0.0
foreach name $layers {
    set layer [$tech findLayer $name]
    set capacity [expr {$capacity + double($tile) / [$layer getPitch]}]
}
puts [format "congestion_map: %d x %d tiles of %.1f um, %.1f tracks a tile on %s" \
    $columns $rows $tile_um $capacity [join $layers ,]]

# Add each guide's length along its layer to the tiles it crosses, in track
# lengths of one tile
array set demand {}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[lsearch -exact $layers [$layer getName]] < 0} {
            continue
        }
        incr guides
        set box [$guide getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        for {set column [expr {$x0 / $tile}]} {$column * $tile < $x1 && $column < $columns} {incr column} {
            for {set row [expr {$y0 / $tile}]} {$row * $tile < $y1 && $row < $rows} {incr row} {
                set overlap_x [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
                set overlap_y [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
                set along [expr {$horizontal ? $overlap_x : $overlap_y}]
                set key $column,$row
                if {![info exists demand($key)]} {
                    set demand($key) 0.0
                }
                set demand($key) [expr {$demand($key) + double($along) / $tile}]
            }
        }
    }
}
if {$guides == 0} {
    error "congestion_map: $database holds no route guides"
}

set channel [open $tiles_csv w]
puts $channel "x0_um,y0_um,x1_um,y1_um,demand,capacity"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set value [expr {[info exists demand($column,$row)] ? $demand($column,$row) : 0.0}]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f,%.2f,%.2f" \
            [expr {$column * $tile_um}] [expr {$row * $tile_um}] \
            [expr {($column + 1) * $tile_um}] [expr {($row + 1) * $tile_um}] $value $capacity]
    }
}
close $channel

# Spare groups as the boxes around their cells, and the macros
array set group_box {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(g[0-9]+)_} $name -> group]} {
    } elseif {[[$inst getMaster] isBlock]} {
        set group macro:$name
    } else {
        continue
    }
    set box [$inst getBBox]
    if {![info exists group_box($group)]} {
        set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $group_box($group) x0 y0 x1 y1
        set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
set channel [open $groups_csv w]
puts $channel "name,x0_um,y0_um,x1_um,y1_um"
foreach group [lsort [array names group_box]] {
    lassign $group_box($group) x0 y0 x1 y1
    puts $channel [format "%s,%.3f,%.3f,%.3f,%.3f" $group \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $channel
puts "congestion_map: $guides guides, [array size group_box] groups and macros, wrote $tiles_csv and $groups_csv"
