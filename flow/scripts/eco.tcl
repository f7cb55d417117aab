# Timing ECO on the routed database

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set eco_dir $flow_dir/eco
file mkdir $eco_dir
set reports $flow_dir/reports
file mkdir $reports
set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# Extract one database. The database is not written here, because
# extraction drops the router's patches.
if {$::env(ECO_STEP) eq "extract"} {
    set name $::env(ECO_DATABASE)
    if {$name eq "5_2_eco" && [file exists $eco_dir/5_2_eco.spef]} {
        puts "eco: 5_2_eco.odb is the round's input unchanged, so the input's extraction serves as its own"
        exit
    }
    open_corners $flow_dir/$name.odb {SS}
    read_mode_sdc func
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $eco_dir/$name.spef
    puts "eco: wrote $name.spef in [elapsed]"
    exit
}

# Time the repaired database
if {$::env(ECO_STEP) eq "report"} {
    open_corners $flow_dir/5_2_eco.odb {SS FF}
    read_mode_sdc func
    foreach corner {SS FF} {
        read_spef -corner $corner $eco_dir/5_2_eco.spef
    }
    report_corner_slack "eco: after, extracted"
    report_reset_bounds "eco: reset port"
    puts "eco: after, extracted: [sta::max_slew_violation_count] slew and\
[sta::max_capacitance_violation_count] capacitance violations at SS and FF"
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -corner SS -format end -group_path_count 5
    report_checks -path_delay min -corner FF -format end -group_path_count 5
    exit
}

# Repair one round. ECO_INPUT names the database that the round starts
# from, with its extraction beside it: 5_route for the first round, the
# first round's result for the second.
set input $::env(ECO_INPUT)
file delete $flow_dir/5_2_eco.odb $eco_dir/5_2_eco.spef
open_corners $flow_dir/$input.odb {SS FF}
read_mode_sdc func

# Refuse a database with unrouted nets
if {![design_is_routed -verbose]} {
    error "eco: $input.odb has unrouted nets; no database written"
}

foreach corner {SS FF} {
    read_spef -corner $corner $eco_dir/$input.spef
}
report_corner_slack "eco: before, extracted"

proc worst_of {side} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}
# Slew and load misses count as well: in run r14 extracted setup and hold
# met while 28 to 43 pins missed the slew limit, which a round that passed
# timing through left in place.
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "eco: before, extracted: $slew_misses slew and $load_misses capacitance violations at SS and FF"
if {[worst_of max] >= 0 && [worst_of min] >= 0 && $slew_misses == 0 && $load_misses == 0} {
    file copy -force $flow_dir/$input.odb $flow_dir/5_2_eco.odb
    file copy -force $eco_dir/$input.spef $eco_dir/5_2_eco.spef
    puts "eco: timing, slew and load met at SS and FF, no change; wrote $flow_dir/5_2_eco.odb"
    exit
}

# Pass the database through when the repair is turned off
if {$::env(ECO_REPAIR) eq "0"} {
    file copy -force $flow_dir/$input.odb $flow_dir/5_2_eco.odb
    file copy -force $eco_dir/$input.spef $eco_dir/5_2_eco.spef
    puts "eco: repair off (ECO_REPAIR=$::env(ECO_REPAIR)); wrote $flow_dir/5_2_eco.odb unchanged"
    exit
}
remove_fillers

# Record each net's pins and each cell's master and place
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [cell_state $inst]
}

# Load the saved global routes into the router. A new session on a routed
# database starts with no global routes in memory: global_route
# -start_incremental does not read the guides saved in the database, and a
# plain global_route skips every net that has wires. repair_timing on a
# routed design builds each net's tree from those routes, so without them it
# reaches only the loads in the driver's own gcell and stops with RSZ-0074.
# read_guides does not serve either, because it leaves some pin-layer guides
# as points without a via, which the tree builder takes for a loop. The
# guides are therefore turned into segments here: a node in every gcell
# that a guide covers, vias stacked between the layers present in a gcell,
# and a spanning tree of those, so that every pin's gcell is on the route.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set tech [[ord::get_db] getTech]
set layer_names {}
for {set level 0} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend layer_names [expr {$layer eq "NULL" ? "" : [$layer getName]}]
}
set segment_file $eco_dir/$input.segments
set channel [open $segment_file w]
set stubs 0
set longest_stub 0
set longest_net ""
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }

    # Nodes and wire edges of each guide
    set nodes [dict create]
    set edges {}
    foreach guide $guides {
        set box [$guide getBox]
        set level [[$guide getLayer] getRoutingLevel]
        set i0 [expr {[$box xMin] / $pitch_x}]
        set i1 [expr {([$box xMax] - 1) / $pitch_x}]
        set j0 [expr {[$box yMin] / $pitch_y}]
        set j1 [expr {([$box yMax] - 1) / $pitch_y}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                dict set nodes "$i $j $level" 1
                if {$i > $i0} {
                    lappend edges [list "[expr {$i - 1}] $j $level" "$i $j $level"]
                }
                if {$j > $j0} {
                    lappend edges [list "$i [expr {$j - 1}] $level" "$i $j $level"]
                }
            }
        }
    }

    # Reach every gcell that a cell pin touches and no guide covers, on M2
    # along the row and M3 along the column to the net's nearest node. The
    # router may place a pin that straddles a gcell edge in either gcell,
    # and in the release-1.2 run it placed the clock pin of one register of
    # a clock leaf outside the leaf's saved guides (GRT-0263). Ports are left
    # out, because they lie on M4 and M5 at the die edge, where stubs on M1
    # to M3 would run through the pin area.
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pin_boxes [$iterm getBBox]
        }
    }
    foreach box $pin_boxes {
        for {set pi [expr {[$box xMin] / $pitch_x}]} {$pi <= ([$box xMax] - 1) / $pitch_x} {incr pi} {
            for {set pj [expr {[$box yMin] / $pitch_y}]} {$pj <= ([$box yMax] - 1) / $pitch_y} {incr pj} {
                if {[llength [dict keys $nodes "$pi $pj *"]]} {
                    continue
                }
                set best ""
                set best_distance 0
                foreach node [dict keys $nodes] {
                    lassign $node i j level
                    set distance [expr {abs($i - $pi) + abs($j - $pj)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $node
                        set best_distance $distance
                    }
                }
                lassign $best bi bj blevel
                dict set nodes "$pi $pj 1" 1
                set step [expr {$bi >= $pi ? 1 : -1}]
                for {set i $pi} {$i != $bi} {incr i $step} {
                    dict set nodes "$i $pj 2" 1
                    dict set nodes "[expr {$i + $step}] $pj 2" 1
                    lappend edges [list "$i $pj 2" "[expr {$i + $step}] $pj 2"]
                }
                dict set nodes "$bi $pj 2" 1
                dict set nodes "$bi $pj 3" 1
                set step [expr {$bj >= $pj ? 1 : -1}]
                for {set j $pj} {$j != $bj} {incr j $step} {
                    dict set nodes "$bi $j 3" 1
                    dict set nodes "$bi [expr {$j + $step}] 3" 1
                    lappend edges [list "$bi $j 3" "$bi [expr {$j + $step}] 3"]
                }
                incr stubs
                if {$best_distance > $longest_stub} {
                    set longest_stub $best_distance
                    set longest_net [$net getName]
                }
            }
        }
    }

    # Via stacks
    set stacks [dict create]
    foreach node [dict keys $nodes] {
        lassign $node i j level
        dict lappend stacks "$i $j" $level
    }
    dict for {gcell present} $stacks {
        set present [lsort -integer $present]
        for {set level [lindex $present 0]} {$level < [lindex $present end]} {incr level} {
            lappend edges [list "$gcell $level" "$gcell [expr {$level + 1}]"]
        }
    }

    # Spanning tree
    set parent [dict create]
    set kept {}
    foreach edge $edges {
        set roots {}
        foreach node $edge {
            while {[dict exists $parent $node]} {
                set node [dict get $parent $node]
            }
            lappend roots $node
        }
        if {[lindex $roots 0] ne [lindex $roots 1]} {
            dict set parent [lindex $roots 0] [lindex $roots 1]
            lappend kept $edge
        }
    }
    if {[llength $kept] == 0} {
        set node [lindex [dict keys $nodes] 0]
        set kept [list [list $node $node]]
    }

    # Segments between gcell centres
    puts $channel "[$net getName]\n("
    foreach edge $kept {
        set line {}
        foreach node $edge {
            lassign $node i j level
            lappend line [expr {$i * $pitch_x + $pitch_x / 2}] [expr {$j * $pitch_y + $pitch_y / 2}] \
                [lindex $layer_names $level]
        }
        puts $channel [join $line]
    }
    puts $channel ")"
}
close $channel
puts "eco: $stubs pin gcells reached outside the saved guides, the farthest $longest_stub gcells away (net $longest_net)"
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
grt::read_segments $segment_file
global_route -start_incremental
puts "eco: global routes loaded in [elapsed]"

# Repair slew and load from the extraction, then setup at SS, then hold at
# SS and FF. Runs full-4 and r14 signed off with signal slew up to 0.370 ns
# against 0.32 on long nets that the global-route estimate read under its
# margin.
# Setup is repaired with 10 ps to spare on every violating endpoint: in run
# full-5 routing the repaired die again cost the worst path 18 ps against the
# estimate, and in the first continuation of the first release-1.2 run a
# repair of a tenth of the endpoints with 5 ps to spare left -1.1 ps.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
report_corner_slack "eco: repaired, estimated"
puts "eco: repaired in [elapsed]"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [dict get $before_cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set changed_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
        continue
    }
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" &&
        (![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net])} {
        dict set touched $name 1
    }
}

# Take the wires off those nets and route them again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set added 0
foreach inst $changed_cells {
    if {![dict exists $before_cells [$inst getName]]} {
        incr added
    }
}
set removed [expr {[dict size $before_cells] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, [expr {[llength $changed_cells] - $added}] resized or moved;\
$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect
puts "eco: global routes updated in [elapsed]"

# Route the die again from its guides. Every signal and clock wire is taken
# off first, so that the router starts from the same state as in the route
# stage. A router session opened on a routed database does not see the wires
# as the session that routed them did: in probes eco-probe-a and eco-probe-b
# (runs/release-1.2.rst) a first iteration on the unchanged routed database
# of the first release-1.2 run found 36 to 87 violations in wires it had left
# clean and stopped with DRT-1231 on a pin that no repair had touched, and
# the continuations that routed only the touched nets and then the nets that
# markers named held 518 violations through 30 iterations.
source $project/flow/scripts/route_common.tcl

# Route, and route again after DRT-1231. The router can stop with DRT-1231
# (a pin without access point) on a net that the repair did not touch, once
# its pin access has been computed again. The wires of that net are then
# destroyed, so that the router gives the pin a new access, and detailed
# routing is run again, at most three more times. Returns the markers and
# the nets that break antenna rules.
proc route_with_retries {} {
    global reports block changed_cells rerouted
    set retries 3
    set access_failures [dict create]
    for {set attempt 0} {1} {incr attempt} {
        file delete $reports/eco_drc.rpt
        utl::teeStringBegin
        set failed [catch {route_and_count $reports/eco_drc.rpt $reports/antenna_eco.rpt} result]
        set router_log [utl::teeStringEnd]
        if {!$failed} {
            return $result
        }
        if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $router_log -> inst_name pin_name]} {
            error "eco: detailed routing stopped ($result); no database written"
        }
        if {$attempt == $retries} {
            error "eco: DRT-1231 on $inst_name/$pin_name after $retries new routes; no database written"
        }

        # Find the pin and the nearest changed cell
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            error "eco: DRT-1231 names $inst_name/$pin_name, which is not in the database; no database written"
        }
        set box [$inst getBBox]
        set nearest ""
        set nearest_cell {}
        set gap 1e9
        foreach cell $changed_cells {
            set other [$cell getBBox]
            set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
            set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
            if {hypot($dx, $dy) < $gap} {
                set gap [expr {hypot($dx, $dy)}]
                set nearest_cell $cell
                set nearest "[$cell getName] ([[$cell getMaster] getName], dx [format %.3f [expr {$dx / 1000.0}]] um,\
dy [format %.3f [expr {$dy / 1000.0}]] um)"
            }
        }
        puts "eco: DRT-1231 on [$inst getName]/$pin_name ([[$inst getMaster] getName]) of net [$net getName],\
nearest changed cell $nearest"

        # Take the wires off that net, or off every net of the cell and of its
        # nearest changed cell if the same pin fails twice, and route again
        set nets [list $net]
        if {[dict exists $access_failures [$inst getName]/$pin_name]} {
            foreach cell [concat [list $inst] $nearest_cell] {
                foreach cell_iterm [$cell getITerms] {
                    set cell_net [$cell_iterm getNet]
                    if {$cell_net ne "NULL" && [$cell_net getSigType] eq "SIGNAL"} {
                        lappend nets $cell_net
                    }
                }
            }
        }
        dict set access_failures [$inst getName]/$pin_name 1
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
        puts "eco: wires of [llength [lsort -unique $nets]] nets destroyed, routing again\
([expr {$attempt + 1}] of $retries) after [elapsed]"
    }
}

# Take the wires off a list of nets
proc take_wires_off {nets} {
    global rerouted
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
            incr count
        }
    }
    return $count
}

set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
    }
}
set count [take_wires_off $nets]
puts "eco: wires of $count nets taken off, the die is routed again from its guides"
lassign [route_with_retries] markers antenna_nets
puts "eco: $markers router violations, $antenna_nets nets break antenna rules, $rerouted nets rerouted,\
routed in [elapsed]"
if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted; no database written"
}
if {$markers > 0} {
    error "eco: the router left $markers violations (see $reports/eco_drc.rpt); no database written"
}
write_db $flow_dir/5_2_eco.odb
puts "eco: wrote $flow_dir/5_2_eco.odb in [elapsed]"
