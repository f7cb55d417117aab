# Spare cell groups

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Group contents, from what release 1.1's change took (16 flip-flops, 16
# XOR2, 26 inverters, about 30 AND, OR and AO gates) and what a local fix of
# a few state bits needs
set group_cells {
    SDFHx1_ASAP7_75t_L sdf 2
    BUFx2_ASAP7_75t_R buf 4
    INVx1_ASAP7_75t_R inv 4
    NAND2x1_ASAP7_75t_R nand2 2
    NOR2x1_ASAP7_75t_R nor2 2
    AND2x2_ASAP7_75t_R and2 2
    OR2x2_ASAP7_75t_R or2 2
    NAND3x1_ASAP7_75t_R nand3 1
    AND4x1_ASAP7_75t_R and4 1
    OR4x1_ASAP7_75t_R or4 1
    AO21x1_ASAP7_75t_R ao21 1
    OA21x2_ASAP7_75t_R oa21 1
    AOI21x1_ASAP7_75t_R aoi21 1
    OAI21x1_ASAP7_75t_R oai21 1
    AO22x1_ASAP7_75t_R ao22 1
    AOI22x1_ASAP7_75t_R aoi22 1
    XOR2x1_ASAP7_75t_R xor2 2
    XNOR2x1_ASAP7_75t_R xnor2 1
    TIEHIx1_ASAP7_75t_L tiehi 1
    TIELOx1_ASAP7_75t_L tielo 1
}
set group_rows 4
set pins_per_hold_tie 10
set hold_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Groups sit no further apart than this, so that every cell of the design
# lies within 30 um of one, with room for the group's own size
set group_pitch 30.0
set reach_goal 24.0
set sample_step 2.0

# Keep groups off the macros, their halos and the channels between banks,
# where the bank pins already crowd the routing
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set hard_boxes {}
set channel_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set um [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[$blockage getMaxDensity] > 0} {
        lappend channel_boxes $um
    } else {
        lappend hard_boxes $um
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend hard_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

proc inside {x y boxes {margin 0.0}} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Keep groups out of the tiles where the routing crowds: those that the
# global route of an earlier build of this base found above the core's 90th
# percentile of demand (flow/spare_keepouts.txt)
set crowded_boxes {}
set channel [open $project/flow/spare_keepouts.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
        error "spares: cannot read '$line' in flow/spare_keepouts.txt"
    }
    lappend crowded_boxes $line
}
close $channel
puts "spares: [llength $crowded_boxes] crowded tiles kept clear of groups"

# Sample the area that standard cells can take
lassign $core_box core_x0 core_y0 core_x1 core_y1
set cell_points {}
set group_points {}
set channel_points {}
for {set y [expr {$core_y0 + 1.0}]} {$y < $core_y1} {set y [expr {$y + $sample_step}]} {
    for {set x [expr {$core_x0 + 1.0}]} {$x < $core_x1} {set x [expr {$x + $sample_step}]} {
        if {[inside $x $y $hard_boxes]} {
            continue
        }
        lappend cell_points [list $x $y]
        if {$x > $core_x0 + 4.0 && $x < $core_x1 - 4.0 && $y > $core_y0 + 3.0 && $y < $core_y1 - 3.0
            && ![inside $x $y $hard_boxes 3.0] && ![inside $x $y $crowded_boxes 2.5]} {
            if {[inside $x $y $channel_boxes 1.0]} {
                lappend channel_points [list $x $y]
            } else {
                lappend group_points [list $x $y]
            }
        }
    }
}

proc nearest_point {x y points taken} {
    set best ""
    set best_distance 1e9
    foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set clear 1
        foreach other $taken {
            lassign $other ox oy
            if {hypot($px - $ox, $py - $oy) < 10.0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc worst_reach {points centres} {
    set worst 0.0
    set worst_point ""
    foreach point $points {
        lassign $point x y
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    return [list $worst $worst_point]
}

# Start from a regular grid, each point moved to the nearest free place
set columns [expr {int(ceil(($core_x1 - $core_x0) / $group_pitch))}]
set rows_of_groups [expr {int(ceil(($core_y1 - $core_y0) / $group_pitch))}]
set centres {}
for {set row 0} {$row < $rows_of_groups} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
        set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows_of_groups}]
        set point [nearest_point $x $y $group_points $centres]
        if {$point ne "" && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $group_pitch / 2.0} {
            lappend centres $point
        }
    }
}

# Add groups where a cell would still lie too far from one
while 1 {
    lassign [worst_reach $cell_points $centres] worst worst_point
    if {$worst <= $reach_goal} {
        break
    }
    # The channels between banks are too deep to reach from outside, so a
    # group goes into one only where no other place serves
    set point [nearest_point {*}$worst_point $group_points $centres]
    if {$point eq "" || hypot([lindex $point 0] - [lindex $worst_point 0], [lindex $point 1] - [lindex $worst_point 1]) > $reach_goal / 2.0} {
        set point [nearest_point {*}$worst_point $channel_points $centres]
    }
    if {$point eq ""} {
        error "spares: no place for a group near $worst_point ($worst um from the nearest)"
    }
    lappend centres $point
}
puts [format "spares: %d groups, every cell site within %.1f um of a group centre" [llength $centres] $worst]

# Rows by height, each height with its segments
set row_heights {}
foreach row [$block getRows] {
    dict lappend row_heights [[$row getBBox] yMin] $row
}
set heights [lsort -integer [dict keys $row_heights]]

proc row_at {height_index x} {
    global heights row_heights
    foreach row [dict get $row_heights [lindex $heights $height_index]] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc height_index_near {y} {
    global heights
    set best 0
    set index 0
    foreach height $heights {
        if {abs($height - $y) < abs([lindex $heights $best] - $y)} {
            set best $index
        }
        incr index
    }
    return $best
}

# Only the taps and macros are placed yet, and each spare joins them
set placed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_is_free {row x0 x1} {
    global placed_boxes
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        return 0
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach placed $placed_boxes {
        lassign $placed px0 py0 px1 py1
        if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
            return 0
        }
    }
    return 1
}

# Deal the cells to the rows of a group, widest first into the shortest row
set cell_list {}
foreach {master_name kind count} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cell_list [list $master $kind $index [$master getWidth]]
    }
}
set cell_list [lsort -integer -decreasing -index 3 $cell_list]
set row_cells {}
set row_widths {}
for {set row 0} {$row < $group_rows} {incr row} {
    lappend row_cells {}
    lappend row_widths 0
}
foreach cell $cell_list {
    set shortest 0
    for {set row 1} {$row < $group_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
            set shortest $row
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 3]}]
}

# Count each row's inputs, for its hold ties. Clock pins are left out.
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# The spare flip-flops hang on clk_core ahead of the tree, so that the tree
# balances them with the registers and no register is left unclocked
set clock_net [[$block findBTerm clk_core] getNet]

# Place each group, its cells abutted in consecutive rows
set spare_count 0
set hold_count 0
set untouchable {}
set group_index 0
set group_report {}
foreach centre [lsort -real -index 0 [lsort -real -index 1 $centres]] {
    lassign $centre cx cy
    set group [format g%02d $group_index]
    set first_height [expr {[height_index_near [expr {round($cy * $dbu)}]] - $group_rows / 2}]
    for {set row 0} {$row < $group_rows} {incr row} {
        set row_object [row_at [expr {$first_height + $row}] [expr {round($cx * $dbu)}]]
        if {$row_object eq "NULL"} {
            error "spares: no row under group $group at ($cx, $cy)"
        }
        set cells [lindex $row_cells $row]
        set input_count 0
        foreach cell $cells {
            incr input_count [llength [input_pins [lindex $cell 0]]]
        }
        set ties [expr {($input_count + $pins_per_hold_tie - 1) / $pins_per_hold_tie}]
        set width [lindex $row_widths $row]
        incr width [expr {$ties * [$hold_master getWidth]}]

        # Slide the span along the row, out from the centre, until it is clear
        set origin [[$row_object getBBox] xMin]
        set start [expr {$origin + (round(($cx * $dbu - $width / 2.0 - $origin) / $site_width)) * $site_width}]
        set placed_at ""
        for {set step 0} {$step < 400} {incr step} {
            set offset [expr {(($step + 1) / 2) * ($step % 2 ? 1 : -1) * $site_width}]
            set x0 [expr {$start + $offset}]
            if {[row_is_free $row_object $x0 [expr {$x0 + $width}]]} {
                set placed_at $x0
                break
            }
        }
        if {$placed_at eq ""} {
            error "spares: no room for group $group in row [$row_object getName]"
        }
        set orient [$row_object getOrient]
        set y [[$row_object getBBox] yMin]
        set x $placed_at

        # Hold ties first, then the spare cells
        set hold_nets {}
        for {set tie 0} {$tie < $ties} {incr tie} {
            set name spare_${group}_hold_${row}_$tie
            set inst [odb::dbInst_create $block $hold_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm L] connect $net
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend untouchable $inst
            lappend hold_nets $net
            lappend placed_boxes [list $x $y [expr {$x + [$hold_master getWidth]}] [expr {$y + [$hold_master getHeight]}]]
            incr x [$hold_master getWidth]
            incr hold_count
        }
        set pin_index 0
        foreach cell $cells {
            lassign $cell master kind index
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            foreach pin [input_pins $master] {
                [$inst findITerm $pin] connect [lindex $hold_nets [expr {$pin_index / $pins_per_hold_tie}]]
                incr pin_index
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                [$inst findITerm CLK] connect $clock_net
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM

            # A flip-flop marked do-not-touch stops the tree builder, so the
            # spare flip-flops rely on their fixed place and tied inputs alone
            if {$kind ne "sdf"} {
                lappend untouchable $inst
            }
            lappend placed_boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
            incr x [$master getWidth]
            incr spare_count
        }
        lappend untouchable {*}$hold_nets
    }
    lappend group_report [format "spares: group %s at (%.1f, %.1f)" $group $cx $cy]
    incr group_index
}
# Hold the ID's revision ties and their nets through every repair
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match "u_reg_block.g_revision*" [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        lappend untouchable $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend untouchable [$iterm getNet]
            }
        }
        incr revision_ties
    }
}
if {$revision_ties != 8} {
    error "spares: $revision_ties revision tie cells in the netlist, not 8"
}

# Connect the supplies first, since global_connect skips do-not-touch cells
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}
puts [join $group_report "\n"]
puts "spares: $spare_count spare cells in $group_index groups, $hold_count tie cells holding their inputs"

write_db $flow_dir/spares.odb
puts "spares: wrote $flow_dir/spares.odb"
