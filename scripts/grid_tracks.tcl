# Power grid share of M6 and M7 tracks
#
# Usage: openroad -exit scripts/grid_tracks.tcl, with GRID_DATABASE and
# GRID_REPORT set, and optionally GRID_M6_LIMIT and GRID_IR_REPORT. A routing
# track counts as held where a minimum-width wire on it would overlap a strap
# or come closer than the layer's minimum spacing. Shares are of track
# length, per rail, over the whole core and over the macros together.

set database $::env(GRID_DATABASE)
set report_path $::env(GRID_REPORT)
set rails {VDD VSS}
set layers {M6 M7}

# The signals that cross the eastern ring pair need up to 710 of its 1,312 M6
# tracks, so the grid may hold at most 45% of the M6 tracks over the macros.
set m6_limit [expr {[info exists ::env(GRID_M6_LIMIT)] ? $::env(GRID_M6_LIMIT) : 45.0}]

if {![file exists $database]} {
    puts "grid_tracks: FAIL $database is missing"
    exit 1
}
puts "grid_tracks: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Regions: the core, and every macro
set core [$block getCoreArea]
set regions [list core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $macro_boxes]} {
    lappend failures "no macros are placed"
}
lappend regions macros $macro_boxes

# Merge intervals {low high} and return their union
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

# Length of a union of intervals inside one span
proc clipped_length {intervals low high} {
    set length 0
    foreach interval $intervals {
        set start [expr {max($low, [lindex $interval 0])}]
        set end [expr {min($high, [lindex $interval 1])}]
        if {$end > $start} {
            incr length [expr {$end - $start}]
        }
    }
    return $length
}

set rows {}
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [set grid [$block findTrackGrid $layer]] eq "NULL"} {
        lappend failures "$layer_name has no tracks"
        continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    puts "grid_tracks: $layer_name [expr {$horizontal ? "horizontal" : "vertical"}], [llength $tracks] tracks"

    # Collect, for each rail, the stretch of every track that a strap holds
    set held {}
    foreach rail $rails {
        set net [$block findNet $rail]
        set pieces {}
        set straps 0
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} {
                        continue
                    }
                    incr straps
                    if {$horizontal} {
                        set across_low [$box yMin]
                        set across_high [$box yMax]
                        set along [list [$box xMin] [$box xMax]]
                    } else {
                        set across_low [$box xMin]
                        set across_high [$box xMax]
                        set along [list [$box yMin] [$box yMax]]
                    }
                    set index 0
                    foreach track $tracks {
                        if {$track > $across_low - $reach && $track < $across_high + $reach} {
                            dict lappend pieces $index $along
                        }
                        incr index
                    }
                }
            }
        }
        if {$straps == 0} {
            lappend failures "$rail has no straps on $layer_name"
        }
        dict set held $rail $pieces
        puts "grid_tracks: $rail has $straps shapes on $layer_name"
    }

    # Measure each rail, and both together, over each region
    foreach {region boxes} $regions {
        set total 0
        set lengths {VDD 0 VSS 0 both 0}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$horizontal} {
                set across_low $y1
                set across_high $y2
                set along_low $x1
                set along_high $x2
            } else {
                set across_low $x1
                set across_high $x2
                set along_low $y1
                set along_high $y2
            }
            set index 0
            foreach track $tracks {
                if {$track >= $across_low && $track <= $across_high} {
                    incr total [expr {$along_high - $along_low}]
                    set all {}
                    foreach rail $rails {
                        set pieces [dict get $held $rail]
                        if {[dict exists $pieces $index]} {
                            set union [merge_intervals [dict get $pieces $index]]
                            dict incr lengths $rail [clipped_length $union $along_low $along_high]
                            lappend all {*}$union
                        }
                    }
                    dict incr lengths both [clipped_length [merge_intervals $all] $along_low $along_high]
                }
                incr index
            }
        }
        if {$total == 0} {
            lappend failures "$layer_name has no track length over the $region"
            continue
        }
        foreach rail {VDD VSS both} {
            set share [expr {100.0 * [dict get $lengths $rail] / $total}]
            if {$layer_name eq "M6" && $region eq "macros" && $rail eq "both" && $share > $m6_limit} {
                lappend failures [format "the grid holds %.1f%% of the M6 tracks over the macros, above %s%%" \
                    $share $m6_limit]
            }
            lappend rows [list $layer_name $region $rail $share [expr {[dict get $lengths $rail] / double($dbu)}] \
                [expr {$total / double($dbu)}]]
        }
    }
}

# Write the table
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [format "%-6s %-7s %-5s %8s %14s %14s" layer region rail share held_um track_um]
foreach row $rows {
    puts $channel [format "%-6s %-7s %-5s %7.1f%% %14.0f %14.0f" {*}$row]
}

# Put the static IR drop of each rail from a sign-off report beside the table
if {[info exists ::env(GRID_IR_REPORT)]} {
    set ir_path $::env(GRID_IR_REPORT)
    set ir_text ""
    if {[file exists $ir_path]} {
        set ir_channel [open $ir_path]
        set ir_text [read $ir_channel]
        close $ir_channel
    }
    puts $channel "\nStatic IR drop from $ir_path"
    foreach rail $rails {
        set pattern [format {"name":\s*"drop/%s",\s*"status":\s*"(\w+)",\s*"text":\s*"([^"]*)"} $rail]
        if {[regexp $pattern $ir_text -> status text]} {
            puts $channel "$rail $status, $text"
        } else {
            puts $channel "$rail no result"
            lappend failures "$ir_path holds no IR result for $rail"
        }
    }
}
close $channel
set channel [open $report_path]
puts -nonewline [read $channel]
close $channel

if {[llength $failures]} {
    foreach failure $failures {
        puts "grid_tracks: FAIL $failure"
    }
    exit 1
}
puts "grid_tracks: PASS, table in $report_path"
