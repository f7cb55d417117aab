# Global placement

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage spares

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

# Take the synthesized buffers off VDD and VSS until placement is done, and
# let global_connect below put them back. The first timing-driven pass
# rebuilds the buffering of every net, and for each buffer that it removes
# with its supply pins connected it walks all 115,000 pins of both nets
# several times.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            incr freed
        }
    }
}
puts "place: $freed supply pins of synthesized buffers disconnected"

# Place for timing and routability
global_placement -timing_driven -routability_driven \
    -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Connect the supply pins of the buffers that placement added or freed
global_connect

# Stitch the scan chains by location
set block [ord::get_db_block]

# Follow a clock net up through clock gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Group the scan flops by clock domain, keeping each domain's own chains
set chains_of {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13} clk_ctrl {14} clk_fabric {15}}
set flops_of {clk_core {} clk_ctrl {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of $port]} {
        error "place: scan flop [$inst getName] has no clock port ($port)"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of $port [list $inst $x $y]
}

# A flop whose data comes straight from a reset port is a synchronizer's
# first stage, and no chain may end on one
proc takes_reset_port {inst} {
    foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
            return 1
        }
    }
    return 0
}

# Cut each domain into bands of equal count by height, and snake through each
# band by x, one chain a band
foreach domain {clk_core clk_ctrl clk_fabric} {
    set flops [lsort -integer -index 2 [dict get $flops_of $domain]]
    set chains [dict get $chains_of $domain]
    set count [llength $flops]
    if {$count < [llength $chains]} {
        error "place: $domain has $count scan flops for [llength $chains] chains"
    }
    set band_index 0
    foreach chain $chains {
        set first [expr {$count * $band_index / [llength $chains]}]
        set last [expr {$count * ($band_index + 1) / [llength $chains] - 1}]
        set band [lsort -integer -index 1 [lrange $flops $first $last]]
        if {$band_index % 2} {
            set band [lreverse $band]
        }
        incr band_index
        if {[takes_reset_port [lindex $band end 0]]} {
            set band [concat [lrange $band 0 end-2] [list [lindex $band end] [lindex $band end-1]]]
        }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach flop $band {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set scan_output [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_output getNet]
        $scan_output disconnect
        $scan_output connect $previous

        # Remove the tie cell that held the output low before stitching
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        puts "place: chain $chain in $domain, [llength $band] flops"
    }
}

# Report the wire length and the timing estimate
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/place.odb
puts "place: wrote $flow_dir/place.odb"
