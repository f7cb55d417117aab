# Spare cell map and checks
#
# Usage: openroad -exit scripts/spare_map.tcl, with SPARE_DATABASE, SPARE_MAP
# and SPARE_REPORT set, and optionally SPARE_START and SPARE_COMMIT.

proc setting {name {default ""}} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting SPARE_DATABASE]
set map_path [setting SPARE_MAP]
set report_path [setting SPARE_REPORT]
set start_path [setting SPARE_START]
set commit [setting SPARE_COMMIT "not given"]
set report_lines {}
set failures {}

# Report helpers
proc say {line} {
    global report_lines
    lappend report_lines $line
}

# Record a failed check with every cell that fails it
proc fail {check {offenders {}}} {
    global failures
    lappend failures [list $check $offenders]
    set example ""
    if {[llength $offenders]} {
        set example " ([lindex $offenders 0]"
        if {[llength $offenders] > 1} {
            append example " and [expr {[llength $offenders] - 1}] more"
        }
        append example ")"
    }
    puts "spare_map: check failed: $check$example"
}

proc write_report {} {
    global report_path report_lines
    if {$report_path eq ""} {
        return
    }
    file mkdir [file dirname $report_path]
    set channel [open $report_path w]
    puts $channel [join $report_lines "\n"]
    close $channel
}

# Stop with a verdict when an input can't be read
proc give_up {reason} {
    say "Verdict: FAIL $reason"
    write_report
    puts "spare_map: FAIL $reason"
    exit 1
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

say "Spare cells of floe_gso"
say "Database $database, commit $commit"
foreach {variable path} [list SPARE_DATABASE $database SPARE_MAP $map_path SPARE_REPORT $report_path] {
    if {$path eq ""} {
        give_up "$variable is not set"
    }
}
if {![file exists $database]} {
    give_up "$database is missing"
}
if {$start_path ne "" && ![file exists $start_path]} {
    give_up "start database $start_path is missing"
}
puts "spare_map: reading $database"
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
    give_up "$database can't be read ($message)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort every instance into spares, hold ties, revision ties and the design
set group_members {}
set spare_cells {}
set hold_ties {}
set companions {}
set revision_ties {}
set design_count 0
set design_counts {}
set excluded_counts {}
set cell_centres {}
set unknown_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^spare_(g\d+)_hold_\d+_\d+$} $name -> group]} {
        lappend hold_ties $inst
        dict lappend group_members $group $inst
        continue
    }
    if {[regexp {^spare_(g\d+)_[a-z0-9]+_\d+$} $name -> group]} {
        lappend spare_cells [list $inst $group]
        dict lappend group_members $group $inst
        continue
    }
    if {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
        lappend spare_cells [list $inst revision]
        dict set companions $bit $inst
        continue
    }
    if {[string match spare_* $name]} {
        lappend unknown_spares [plain $name]
        continue
    }
    if {[string match "u_reg_block.g_revision*" $name] && [string match TIE* $master_name]
        && [regexp {g_revision\D*(\d+)} $name -> bit]} {
        dict set revision_ties $bit $inst
    }

    set type [$master getType]
    if {![$inst isPlaced]} {
        dict incr excluded_counts "not placed"
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
        dict incr excluded_counts "fillers"
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
        dict incr excluded_counts "tap cells"
    } elseif {[$master isBlock]} {
        dict incr design_counts "macros"
        incr design_count
    } else {
        dict incr design_counts "standard cells"
        incr design_count
        set box [$inst getBBox]
        lappend cell_centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst
    }
}
if {[llength $unknown_spares]} {
    fail "spare_ instances outside the naming of the groups and revision ties" $unknown_spares
}
puts "spare_map: [llength $spare_cells] spare cells, [llength $hold_ties] hold ties, $design_count design cells"

# Count spares by master
say ""
say "Spare cells by master"
set master_counts {}
foreach entry $spare_cells {
    dict incr master_counts [[[lindex $entry 0] getMaster] getName]
}
foreach master_name [lsort [dict keys $master_counts]] {
    say [format "  %-24s %6d" $master_name [dict get $master_counts $master_name]]
}
say [format "  %-24s %6d (%d in %d groups, %d beside the revision ties)" total [llength $spare_cells] \
    [expr {[llength $spare_cells] - [dict size $companions]}] [dict size $group_members] [dict size $companions]]
say [format "  %-24s %6d (TIELO cells holding the groups' inputs, not counted above)" "hold ties" [llength $hold_ties]]

# Share of the design
say ""
say "Design cells: every placed instance but fillers, tap cells and spares"
say "(instances named spare_), counting macros and the revision ties of ID"
dict for {kind count} $design_counts {
    say [format "  %-24s %6d" $kind $count]
}
say [format "  %-24s %6d" total $design_count]
dict for {kind count} $excluded_counts {
    say [format "  %-24s %6d (left out)" $kind $count]
}
if {![dict exists $design_counts "standard cells"]} {
    set share 0.0
    fail "no placed design standard cell, so the share can't be measured"
} else {
    set share [expr {100.0 * [llength $spare_cells] / $design_count}]
}
say [format "Spare share: %d of %d, %.2f%% (limit 1%%)" [llength $spare_cells] $design_count $share]
if {[dict exists $design_counts "standard cells"] && $share < 1.0} {
    fail [format "spare share %.2f%% is under 1%%" $share]
}

# Box each group
set group_boxes {}
set group_names {}
dict for {group members} $group_members {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend group_boxes $x0 $y0 $x1 $y1
    lappend group_names $group
}

# Find the design cell furthest from its nearest group. A cell that is
# nearer a group than the worst so far is dropped at once.
proc worst_distance {centres boxes} {
    set worst -1.0
    set worst_entry {}
    foreach {cx cy inst} $centres {
        set nearest 1e36
        set nearest_index -1
        set index 0
        foreach {x0 y0 x1 y1} $boxes {
            set dx [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0.0)}]
            set dy [expr {$cy < $y0 ? $y0 - $cy : ($cy > $y1 ? $cy - $y1 : 0.0)}]
            set squared [expr {$dx * $dx + $dy * $dy}]
            if {$squared < $nearest} {
                set nearest $squared
                set nearest_index $index
                if {$nearest <= $worst} {
                    break
                }
            }
            incr index
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_entry [list $inst $cx $cy $nearest_index]
        }
    }
    return [list [expr {sqrt(max($worst, 0.0))}] $worst_entry]
}
say ""
if {[llength $cell_centres] && [llength $group_boxes]} {
    lassign [worst_distance $cell_centres $group_boxes] worst entry
    lassign $entry inst cx cy index
    set distance [expr {$worst / $dbu}]
    say [format "Largest distance from a design standard cell (centre) to the box of its nearest group: %.2f um (limit 30 um)" $distance]
    say [format "  cell %s at (%s, %s), nearest group %s" [plain [$inst getName]] [um $cx] [um $cy] [lindex $group_names $index]]
    puts [format "spare_map: largest distance %.2f um, [plain [$inst getName]] to group %s" $distance [lindex $group_names $index]]
    if {$distance > 30.0} {
        fail [format "%s lies %.2f um from the nearest group, over 30 um" [plain [$inst getName]] $distance]
    }
} elseif {![llength $group_boxes]} {
    fail "no spare group in the database"
} else {
    fail "no placed design standard cell, so the distance can't be measured"
}

# Measure the design's density around each group, in a window 5 um wider
# than the group on every side, as the share of the window's free area
# (outside the macros and the group itself) that design cells fill
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set bin [expr {$dbu}]
set bin_area {}
foreach {cx cy inst} $cell_centres {
    set box [$inst getBBox]
    dict incr bin_area "[expr {int($cx / $bin)}] [expr {int($cy / $bin)}]" [expr {[$box getDX] * [$box getDY]}]
}
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set core [$block getCoreArea]
say ""
say "Groups (box in um; density is the design cells' share of the free area within 5 um of the box)"
say [format "  %-6s %5s %5s  %-36s %8s  %s" group cells holds box density status]
set index 0
foreach {x0 y0 x1 y1} $group_boxes {
    set group [lindex $group_names $index]
    set members [dict get $group_members $group]
    set margin [expr {5 * $dbu}]
    set wx0 [expr {max($x0 - $margin, [$core xMin])}]
    set wy0 [expr {max($y0 - $margin, [$core yMin])}]
    set wx1 [expr {min($x1 + $margin, [$core xMax])}]
    set wy1 [expr {min($y1 + $margin, [$core yMax])}]
    set free [expr {double($wx1 - $wx0) * ($wy1 - $wy0)}]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        set free [expr {$free - double([overlap $wx0 $wx1 $mx0 $mx1]) * [overlap $wy0 $wy1 $my0 $my1]}]
    }
    set used 0.0
    set holds 0
    set statuses {}
    foreach inst $members {
        set box [$inst getBBox]
        set free [expr {$free - double([$box getDX]) * [$box getDY]}]
        if {[string match *_hold_* [$inst getName]]} {
            incr holds
        }
        dict set statuses [$inst getPlacementStatus] 1
    }
    for {set bx [expr {int($wx0 / $bin)}]} {$bx <= int($wx1 / $bin)} {incr bx} {
        for {set by [expr {int($wy0 / $bin)}]} {$by <= int($wy1 / $bin)} {incr by} {
            if {[dict exists $bin_area "$bx $by"]} {
                set used [expr {$used + [dict get $bin_area "$bx $by"]}]
            }
        }
    }
    set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    say [format "  %-6s %5d %5d  (%s, %s) (%s, %s)  %7.1f%%  %s" $group [expr {[llength $members] - $holds}] $holds \
        [um $x0] [um $y0] [um $x1] [um $y1] $density [join [dict keys $statuses] /]]
    incr index
}

# Check every spare and hold tie: fixed, inputs on a tie net but the
# flip-flops' clocks, outputs driving nothing, supply pins on their rails
proc tie_net {net} {
    global tie_nets
    set name [$net getName]
    if {![dict exists $tie_nets $name]} {
        set drivers 0
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    incr drivers
                } else {
                    incr other
                }
            }
        }
        dict set tie_nets $name [expr {$drivers == 1 && $other == 0 && [llength [$net getBTerms]] == 0}]
    }
    return [dict get $tie_nets $name]
}
set tie_nets {}
set status_counts {}
set not_fixed {}
set loose_inputs {}
set unclocked {}
set driving_outputs {}
set off_rail {}
set every_spare {}
foreach entry $spare_cells {
    lappend every_spare [lindex $entry 0]
}
foreach inst [concat $every_spare $hold_ties] {
    set name [plain [$inst getName]]
    set status [$inst getPlacementStatus]
    dict incr status_counts $status
    if {$status ni {FIRM LOCKED FIXED}} {
        lappend not_fixed "$name $status"
    }
    set hold [string match *_hold_* $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
            set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $rail} {
                lappend off_rail "$name/$pin"
            }
            continue
        }
        # The spare flip-flops' clock pins hang on the clk_core tree
        if {$pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                lappend unclocked "$name/$pin"
            }
            continue
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![tie_net $net]} {
                lappend loose_inputs "$name/$pin"
            }
            continue
        }
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }

        # A hold tie may drive spare inputs alone, any other spare nothing
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            if {!$hold || ![regexp {^spare_g\d+_} [[$load getInst] getName]]} {
                incr loads
            }
        }
        if {$loads} {
            lappend driving_outputs "$name/$pin drives [plain [$net getName]]"
        }
    }
}
say ""
say "Placement status of the spares and hold ties (each spare's line in the map)"
dict for {status count} $status_counts {
    say [format "  %-24s %6d" $status $count]
}
if {[llength $not_fixed]} {
    fail "spares not FIRM, LOCKED or FIXED" $not_fixed
}
if {[llength $loose_inputs]} {
    fail "spare inputs not on a tie net" $loose_inputs
}
if {[llength $unclocked]} {
    fail "spare flip-flop clock pins off the clock tree" $unclocked
}
if {[llength $driving_outputs]} {
    fail "spare outputs driving a load" $driving_outputs
}

# A spare without its supply can't be used by a metal change, so a supply
# pin off its rail fails as well
if {[llength $off_rail]} {
    fail "spare supply pins not on VDD or VSS" $off_rail
}
say [format "Inputs off a tie net %d, outputs driving a load %d, supply pins off their rail %d" \
    [llength $loose_inputs] [llength $driving_outputs] [llength $off_rail]]

# Check each revision tie of ID and the opposite tie beside it
say ""
say "Revision ties of ID and the opposite ties beside them"
say [format "  %-3s %-44s %-20s %-6s %-18s %8s %5s  %s" bit "revision tie" master status "opposite tie" gap row loads]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set revision_misses {}
if {[dict size $revision_ties] != 8} {
    lappend revision_misses "[dict size $revision_ties] revision ties found, not 8"
}
foreach bit [lsort -integer [dict keys $revision_ties]] {
    set tie [dict get $revision_ties $bit]
    set tie_name [plain [$tie getName]]
    set tie_master [[$tie getMaster] getName]
    set tie_box [$tie getBBox]

    # Loads of the bit, which must all be ID logic of the register block
    set loads {}
    set foreign {}
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set load_name [plain [[$load getInst] getName]]
            lappend loads "$load_name/[[$load getMTerm] getName]"
            if {![string match u_reg_block.* $load_name] || [string match spare_* $load_name]} {
                lappend foreign "$load_name/[[$load getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend foreign "port [$bterm getName]"
        }
    }
    if {![llength $loads]} {
        lappend revision_misses "$tie_name drives nothing"
    }
    if {[llength $foreign]} {
        lappend revision_misses "$tie_name drives [join $foreign {, }] beside the ID logic"
    }

    if {![dict exists $companions $bit]} {
        lappend revision_misses "bit $bit has no spare_revision_$bit"
        say [format "  %-3s %-44s %-20s %-6s %-18s %8s %5s  %s" $bit $tie_name $tie_master [$tie getPlacementStatus] none - - [join $loads " "]]
        continue
    }
    set companion [dict get $companions $bit]
    set companion_master [[$companion getMaster] getName]
    set box [$companion getBBox]
    set gap [expr {max([$box xMin] - [$tie_box xMax], [$tie_box xMin] - [$box xMax])}]
    set same_row [expr {[$box yMin] == [$tie_box yMin] && [$box yMax] == [$tie_box yMax]}]
    set opposite [expr {[string range $tie_master 0 4] ne [string range $companion_master 0 4]
        && [string match TIE* $companion_master]}]
    if {!$opposite} {
        lappend revision_misses "spare_revision_$bit is $companion_master beside $tie_master"
    }
    if {!$same_row || $gap > $dbu || $gap < 0} {
        lappend revision_misses "spare_revision_$bit is not beside $tie_name in its row (gap [um $gap] um)"
    }
    say [format "  %-3s %-44s %-20s %-6s %-18s %8s %5s  %s" $bit $tie_name $tie_master [$tie getPlacementStatus] "spare_revision_$bit" \
        [um $gap] [expr {$same_row ? "same" : "other"}] [join $loads " "]]
}
foreach bit [dict keys $companions] {
    if {![dict exists $revision_ties $bit]} {
        lappend revision_misses "spare_revision_$bit stands beside no revision tie"
    }
}
if {[llength $revision_misses]} {
    fail "revision ties without an opposite tie beside them or with other loads" $revision_misses
}

# Compare each spare with the database that placed it
say ""
if {$start_path ne ""} {
    puts "spare_map: reading start database $start_path"
    set start_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $start_db $start_path} message] || [$start_db getChip] eq "NULL"} {
        give_up "start database $start_path can't be read ($message)"
    }
    set compared 0
    set changed {}
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr compared
        set now [$block findInst $name]
        if {$now eq "NULL"} {
            lappend changed "[plain $name] removed"
            continue
        }
        set before "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        set after "[[$now getMaster] getName] [$now getLocation] [$now getOrient]"
        if {$before ne $after} {
            lappend changed "[plain $name] was $before, now $after"
        }
    }
    odb::dbDatabase_destroy $start_db
    say "Against $start_path: $compared spares compared by master, origin and orientation, [llength $changed] changed"
    if {$compared == 0} {
        fail "no spare in the start database"
    }
    if {[llength $changed]} {
        fail "spares changed since the start database" $changed
    }
} else {
    say "No start database given, so spare moves were not checked"
}

# Write the map
file mkdir [file dirname $map_path]
set channel [open $map_path w]
puts $channel "# floe_gso spare map, database $database, commit $commit"
puts $channel "# spare cells: name master x_um y_um orientation group status, x and y of the lower-left corner, the revision group with the tie it stands beside"
set rows {}
foreach entry $spare_cells {
    lassign $entry inst group
    set box [$inst getBBox]
    set line [format "%s %s %s %s %s %s %s" [plain [$inst getName]] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $group [$inst getPlacementStatus]]
    if {$group eq "revision"} {
        regexp {(\d+)$} [$inst getName] -> bit
        if {[dict exists $revision_ties $bit]} {
            append line " [plain [[dict get $revision_ties $bit] getName]]"
        }
    }
    lappend rows $line
}
puts $channel [join [lsort -dictionary $rows] "\n"]
puts $channel "# hold ties, each holding inputs of its group's spare cells: name master x_um y_um orientation group status"
set rows {}
foreach inst $hold_ties {
    set box [$inst getBBox]
    regexp {^spare_(g\d+)_} [$inst getName] -> group
    lappend rows [format "%s %s %s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $group [$inst getPlacementStatus]]
}
puts $channel [join [lsort -dictionary $rows] "\n"]
close $channel
puts "spare_map: wrote $map_path"

# List each failed check with its cells, then the verdict
if {[llength $failures]} {
    say ""
    say "Failed checks"
    foreach failure $failures {
        lassign $failure check offenders
        say "  $check: [llength $offenders]"
        foreach offender [lrange $offenders 0 19] {
            say "    $offender"
        }
        if {[llength $offenders] > 20} {
            say "    and [expr {[llength $offenders] - 20}] more"
        }
    }
    set checks {}
    foreach failure $failures {
        lappend checks [lindex $failure 0]
    }
    set verdict "FAIL [join $checks {; }]"
} else {
    set verdict [format "PASS %d spares (%.2f%% of %d design cells), largest distance %.2f um, %d revision ties paired" \
        [llength $spare_cells] $share $design_count $distance [dict size $revision_ties]]
}
say ""
say "Verdict: $verdict"
write_report
puts "spare_map: wrote $report_path"
puts "spare_map: $verdict"
if {[llength $failures]} {
    exit 1
}
