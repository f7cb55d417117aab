# Detailed placement

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage place

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

# Build a buffer tree for each test control
source $project/flow/scripts/fanout_tree.tcl
foreach port {scan_en test_mode} {
    build_fanout_tree $port
}

# Buffer every port, so that no port meets logic directly (sign-off's
# port_buffers item listed 136 ports in full-2)
buffer_ports -inputs -outputs

# Buffer long and heavy nets and fix slew and capacitance at SS, with 15% of
# the slew limit kept back for routing: in full-2 a BUFx24 driving 116 loads
# read 0.322 ns at SS and 0.362 ns at FF after routing, over the 0.32 ns limit
estimate_parasitics -placement
repair_design -slew_margin 15
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Repair setup at SS with placement parasitics: sizing, threshold-voltage
# swaps, buffering and cloning on the failing paths. Hold waits for the tree.
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_passes 10

# Connect the supply pins of the buffers that placement added
global_connect

# Legalize. The detailed placer takes partial blockages as hard ones, so
# the channel blockages, which have done their work in global placement, go.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring

# Put a tie cell of the opposite value beside each revision tie of ID, so
# that a metal change can move the bit from one to the other, and fix both
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match "u_reg_block.g_revision*" [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 8} {
    error "detail_place: [llength $revision_ties] revision tie cells left after repair, not 8"
}
proc overlaps_placed {x0 y0 x1 y1} {
    global block
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box xMax] > $x0 && [$box xMin] < $x1
            && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set companions {}
foreach tie $revision_ties {
    regexp {g_revision\D*(\d+)} [$tie getName] -> bit
    set opposite [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
    set master [[ord::get_db] findMaster $opposite]
    set box [$tie getBBox]
    set width [$master getWidth]
    set place ""
    for {set step 0} {$step < 40 && $place eq ""} {incr step} {
        foreach x [list [expr {[$box xMax] + $step * $site_width}] [expr {[$box xMin] - $width - $step * $site_width}]] {
            if {![overlaps_placed $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
                set place $x
                break
            }
        }
    }
    if {$place eq ""} {
        error "detail_place: no free site beside [$tie getName]"
    }
    set companion [odb::dbInst_create $block $master spare_revision_$bit]
    $companion setOrient [$tie getOrient]
    $companion setLocation $place [$box yMin]
    $companion setPlacementStatus FIRM
    lappend companions $companion
    $tie setPlacementStatus FIRM
    puts [format "detail_place: revision bit %s, %s beside %s at %.3f um" $bit $opposite [$tie getName] \
        [expr {abs($place - [$box xMin]) / double([$block getDbUnitsPerMicron])}]]
}
global_connect
foreach companion $companions {
    $companion setDoNotTouch 1
}
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/detail_place.odb
puts "detail_place: wrote $flow_dir/detail_place.odb"
