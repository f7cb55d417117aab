# Clock trees

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
source $project/scripts/clock_report.tcl
open_corners $flow_dir/scan_stitch.odb {SS FF}
read_sdc $func_sdc
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Take the SRAM clock pins off their nets, so that the tree builder does not
# put them on a macro tree of their own, clocked well before the registers
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![sta::is_clock $pin]} {
            continue
        }
        set registers 0
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock] && [$other isInputSignal]} {
                incr registers
            }
        }
        if {$registers == 0} {
            puts "cts: [get_full_name $pin] has no registers on [$net getName], left on its net"
            continue
        }
        lappend macro_pins [list $iterm $net]
    }
}
foreach entry $macro_pins {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the tree"

# Clone the clock gates, one for each group of 20 registers
source $::env(PROJECT_DIR)/flow/scripts/clone_gates.tcl
clone_clock_gates 20 ICGx4_ASAP7_75t_L
detailed_placement

# Build the trees from BUFx12 roots. Only the port nets get a tree, so each
# gate drives its registers itself and is clocked as a leaf. Left to build a
# tree below every gate, the builder clocked the gates 170 ps before the
# registers that launch their enables (trial run r10).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend root_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]
    }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -clk_nets [lsort -unique $root_nets]

# Find the nets at the bottom of a tree that drive registers directly
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {![string match ICG* $master]} {
                set has_sinks 1
            }
        }
        if {$has_sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Give each SRAM clock pin a leaf buffer of its own, fed from the level above
# the register leaf nearest to it. A pin takes 25 fF, and in run full-2 four
# of them hung on one BUFx8 leaf with its registers and broke the clock slew
# limit at TT (137.6 ps).
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set core [$block getCoreArea]
foreach entry $macro_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            lassign [$candidate getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set name "clkbuf_sram_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$leaf_master getWidth])}] \
        [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$leaf_master getHeight])}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on %s, fed from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $name [$feed getName]]
}

set_propagated_clock [all_clocks]

# Size each clock gate, and each leaf buffer of the tree, for the slew at
# the clock pins that it drives, and split a gate that the largest master
# allowed does not bring under the limit. The limit is sign-off's 60 ps at TT less
# 5 ps, taken to the placement estimate by the ratio that run full-4's
# extraction read on the same pins (85.7 ps against 65.4 estimated, 1.31),
# and to SS by the ratio that this estimate gives on the widest groups,
# where the wire dominates (59.0 ps at SS against 50.9 at TT, 1.16, trial
# r14 of the tree): 55 / 1.31 x 1.16 = 48.7 ps.
#
# Gates go up to ICGx5 only. The stronger ICGx6p67DC and ICGx8DC need 30 ps
# more enable setup at SS by their tables (84.99 against 47.24 ps for ICGx4
# at the middle slew), and with them in trial r14 the tree stage ended at
# -65.7 ps on record_out_gate's enable, against -30.7 ps in run full-4.
size_clock_drivers {
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L {}
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L {}
} 48.0
estimate_parasitics -placement

# Mean register insertion delay of one clock at SS
proc mean_insertion {clock} {
    set values {}
    foreach sink [dict get [clock_sink_latencies SS] $clock] {
        if {![lindex $sink 2]} {
            lappend values [lindex $sink 1]
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay the root of a clock by one buffer placed at its port
proc delay_clock_root {port_name master_name} {
    global block
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set master [[ord::get_db] findMaster $master_name]
    set serial 0
    while {[$block findInst ${port_name}_delay_$serial] ne "NULL"} {
        incr serial
    }
    set buffer [odb::dbInst_create $block $master ${port_name}_delay_$serial]
    set net [odb::dbNet_create $block ${port_name}_delayed_$serial]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set core [$block getCoreArea]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
}

# Balance clk_ctrl to clk_core at their ports. The crossings between them are
# register to register and timed with the source latency window of the SDC,
# so the two trees must match. The earlier tree gets buffers at its root, as
# many at a time as the gap holds, until the means are within half a buffer.
set balance_buffer BUFx4_ASAP7_75t_L
set step_delay 0.0
for {set step 0} {$step < 10} {incr step} {
    set core_delay [mean_insertion clk_core]
    set ctrl_delay [mean_insertion clk_ctrl]
    set gap [expr {$core_delay - $ctrl_delay}]
    puts [format "cts: clk_core %.1f ps, clk_ctrl %.1f ps, gap %.1f ps" $core_delay $ctrl_delay $gap]
    if {abs($gap) < max(5.0, $step_delay / 2.0)} {
        break
    }
    set earlier [expr {$gap > 0 ? "clk_ctrl" : "clk_core"}]
    set count [expr {$step_delay > 0 ? max(1, round(abs($gap) / $step_delay)) : 1}]
    set before [mean_insertion $earlier]
    for {set index 0} {$index < $count} {incr index} {
        delay_clock_root $earlier $balance_buffer
    }
    estimate_parasitics -placement
    set step_delay [expr {([mean_insertion $earlier] - $before) / $count}]
}
detailed_placement

# Keep the balanced tree before repair
write_db $flow_dir/4_1_cts_tree.odb

# Time against the built tree, with the port budgets taken again from it
read_mode_sdc func 20
estimate_parasitics -placement
report_corner_slack "cts: before repair"

# Repair slew and load on the built tree, then setup, then hold, at SS and
# FF together. Setup repair takes the worst quarter of the failing endpoints
# in ten passes. The placed design misses by hundreds of picoseconds at
# thousands of endpoints, and a repair of all of them gained little in 25
# minutes.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 25 -max_passes 10

# Delay the gates whose enables still miss, by up to six BUFx2 each. Before
# setup repair most enables miss by over 100 ps, and delaying them all put
# chains at 101 gates and spread the register arrivals over 164 ps (run r11).
estimate_parasitics -placement
report_corner_slack "cts: setup repaired"
delay_clock_gates BUFx2_ASAP7_75t_L 15 10 6
estimate_parasitics -placement
report_corner_slack "cts: gates delayed"
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_corner_slack "cts: after repair"
report_reset_bounds "cts: reset port"
report_clock_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $flow_dir/4_cts.odb
write_sdc $flow_dir/4_cts.sdc
puts "cts: wrote $flow_dir/4_cts.odb"
