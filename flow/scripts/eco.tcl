# Timing ECO on the routed database
#
# Two sessions, chosen by ECO_STEP. "extract" extracts the routed database
# with the kit's rules and writes the SPEF; the database is not written
# there, since extraction drops the router's patches. "repair" reads the
# SPEF at SS and FF, and if either corner misses setup or hold, repairs setup
# and then hold, legalizes only the new and resized cells, takes the wires
# off every net whose pins changed and routes those nets again. If both
# corners meet timing, or with ECO_REPAIR=0, the routed database passes
# through unchanged. The repair is off by default: in run full-2 the resizer
# stopped with RSZ-0074 ("found route to 2 pins, expected 4") on a net whose
# saved global routes no longer reach all its pins, whichever move came first.

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set eco_dir $flow_dir/eco
file mkdir $eco_dir
set spef $eco_dir/5_route.spef
set reports $flow_dir/reports
file mkdir $reports

if {$::env(ECO_STEP) eq "extract"} {
    open_corners $flow_dir/5_route.odb {SS}
    read_mode_sdc func
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    puts "eco: wrote [file tail $spef]"
    exit
}

open_corners $flow_dir/5_route.odb {SS FF}
read_mode_sdc func
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_corner_slack "eco: extracted"

proc worst_of {side} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}
set setup_before [worst_of max]
set hold_before [worst_of min]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

if {$setup_before >= 0 && $hold_before >= 0} {
    file copy -force $flow_dir/5_route.odb $flow_dir/5_2_eco.odb
    puts "eco: timing met at SS and FF, no change; wrote $flow_dir/5_2_eco.odb"
    exit
}
if {$::env(ECO_REPAIR) ne "1"} {
    file copy -force $flow_dir/5_route.odb $flow_dir/5_2_eco.odb
    puts "eco: repair off (ECO_REPAIR=$::env(ECO_REPAIR)); the routed database passes through with\
these misses; wrote $flow_dir/5_2_eco.odb"
    exit
}

# Each net's pins, to find afterwards the nets that the repair touched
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
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair setup by sizing and threshold-voltage swaps only, then hold. Moves
# that rewire a net (buffering, cloning, pin swaps) rebuild its tree from the
# global routes, which after a hold buffer no longer reach every pin: in
# full-2, with hold repaired first, setup buffering stopped with RSZ-0074.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -repair_tns 10 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off every net whose pins changed, moved or were resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

source $project/flow/scripts/route_common.tcl
lassign [route_and_count $reports/eco_drc.rpt $reports/antenna_eco.rpt] markers antenna_nets
puts "eco: $markers router violations, $antenna_nets nets break antenna rules"
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
write_db $flow_dir/5_2_eco.odb
puts "eco: wrote $flow_dir/5_2_eco.odb; the next extraction times the repair"
