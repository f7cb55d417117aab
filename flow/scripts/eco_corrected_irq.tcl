# Corrected-error interrupt ECO

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}
set reports $flow_dir/reports
file mkdir $reports

# Drop an earlier run's extraction, which the timing report would take as this one's
file delete $flow_dir/5_2_eco.odb $flow_dir/eco/5_2_eco.spef
open_corners $::env(ECO_START) {SS FF}
read_mode_sdc func
set block [ord::get_db_block]
set db [ord::get_db]

# Let the global router follow the edits from here on
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -start_incremental

# Record each net's pins and each cell's master and place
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
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
}

# Index the register block's flip-flops by register name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_reg_block\.(.+)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: register u_reg_block.$name is not in the start database"
    }
    return [dict get $::registers $name]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Every flip-flop has only QN, so a register's complement is its QN net
proc inverted {name} {
    return [pin_net [register $name] QN]
}

# Add a cell, connect its inputs and give its output a new net
set added {}
proc gate {master name inputs output_pin output} {
    global block db added
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $net
    }
    set net [odb::dbNet_create $block $output]
    [$inst findITerm $output_pin] connect $net
    lappend added $inst
    return $net
}
set logic _ASAP7_75t_R
set flop SDFHx1_ASAP7_75t_L

# Find the control domain's reset, active low. reset_sync drives it, outside
# test mode, from the complement of its reset flip-flop, through the one gate
# that the flip-flop's QN feeds besides the next scan input.
set reset_loads {}
foreach iterm [[pin_net [$block findInst {u_ctrl_reset.reset_flop$_DFF_P_}] QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend reset_loads [$iterm getInst]
    }
}
if {[llength $reset_loads] != 1} {
    error "eco: the control reset flip-flop drives [llength $reset_loads] cells, expected one gate"
}
set ctrl_running [pin_net [lindex $reset_loads 0] Y]
puts "eco: control reset, active low, is [$ctrl_running getName] from\
[[[lindex $reset_loads 0] getMaster] getName]"

# Sample the corrected count at every control edge
set count_low {}
set sampled_low {}
set samples {}
for {set bit 0} {$bit < 16} {incr bit} {
    set count_inverted [inverted "corrected_count\[$bit\]"]
    lappend count_low $count_inverted
    set count [gate INVx1$logic eco_irq_count_$bit [list A $count_inverted] Y "eco_net_count\[$bit\]"]
    set sample [odb::dbInst_create $block [$db findMaster $flop] "u_reg_block.corrected_sampled\\\[$bit\\\]\$_DFF_P_"]
    [$sample findITerm D] connect $count
    lappend added $sample
    lappend samples $sample
    set sample_inverted [odb::dbNet_create $block "eco_net_sampled_inverted\[$bit\]"]
    [$sample findITerm QN] connect $sample_inverted
    lappend sampled_low $sample_inverted
}

# Grown: the count differs from its sample and is not zero
set differs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend differs [gate XOR2x1$logic eco_irq_differs_$bit \
        [list A [lindex $count_low $bit] B [lindex $sampled_low $bit]] Y "eco_net_differs\[$bit\]"]
}
set any_groups {}
set zero_groups {}
for {set group 0} {$group < 4} {incr group} {
    set first [expr {$group * 4}]
    set last [expr {$first + 3}]
    lappend any_groups [gate OR4x1$logic eco_irq_any_$group \
        [concat {*}[lmap pin {A B C D} net [lrange $differs $first $last] {list $pin $net}]] Y "eco_net_any\[$group\]"]
    lappend zero_groups [gate AND4x1$logic eco_irq_zero_$group \
        [concat {*}[lmap pin {A B C D} net [lrange $count_low $first $last] {list $pin $net}]] Y "eco_net_zero\[$group\]"]
}
set differs_any [gate OR4x1$logic eco_irq_any \
    [concat {*}[lmap pin {A B C D} net $any_groups {list $pin $net}]] Y eco_net_differs_any]
set count_zero [gate AND4x1$logic eco_irq_zero \
    [concat {*}[lmap pin {A B C D} net $zero_groups {list $pin $net}]] Y eco_net_count_zero]
set count_nonzero [gate INVx1$logic eco_irq_nonzero [list A $count_zero] Y eco_net_count_nonzero]

# Decode the held write: IRQ_STATUS is word 8 and IRQ_ENABLE word 9
set write_now [gate NOR2x1$logic eco_irq_write_now \
    [list A [inverted address_held] B [inverted data_held]] Y eco_net_write_now]
set word_high_zero [gate AND4x1$logic eco_irq_write_high \
    [list A [inverted "write_word\[1\]"] B [inverted "write_word\[2\]"] \
        C [inverted "write_word\[4\]"] D [inverted "write_word\[5\]"]] Y eco_net_write_high_zero]
set write_base [gate AND2x2$logic eco_irq_write_base [list A $write_now B $word_high_zero] Y eco_net_write_base]
set word_bit3 [gate INVx1$logic eco_irq_write_bit3 [list A [inverted "write_word\[3\]"]] Y eco_net_write_word3]
set word_bit0 [gate INVx1$logic eco_irq_write_bit0 [list A [inverted "write_word\[0\]"]] Y eco_net_write_word0]
set write_status [gate AND3x1$logic eco_irq_write_status \
    [list A $write_base B $word_bit3 C [inverted "write_word\[0\]"]] Y eco_net_write_status]
set write_enable [gate AND3x1$logic eco_irq_write_enable \
    [list A $write_base B $word_bit3 C $word_bit0] Y eco_net_write_enable]
set strobe_low [gate INVx1$logic eco_irq_strobe [list A [inverted "write_strobe\[0\]"]] Y eco_net_strobe0]
set value_bit2 [gate INVx1$logic eco_irq_value [list A [inverted "write_value\[2\]"]] Y eco_net_value2]

# IRQ_STATUS bit 2: cleared by a one written, set by growth, which wins
set status_inverted [odb::dbNet_create $block eco_net_status2_inverted]
set enable_inverted [odb::dbNet_create $block eco_net_enable2_inverted]
set status_clear [gate AND3x1$logic eco_irq_status_clear \
    [list A $write_status B $strobe_low C $value_bit2] Y eco_net_status2_clear]
set status_keep [gate NOR2x1$logic eco_irq_status_keep \
    [list A $status_inverted B $status_clear] Y eco_net_status2_keep]
set status_set [gate AO21x1$logic eco_irq_status_set \
    [list A1 $differs_any A2 $count_nonzero B $status_keep] Y eco_net_status2_set]
set status_next [gate AND2x2$logic eco_irq_status_next \
    [list A $ctrl_running B $status_set] Y eco_net_status2_next]
set status [odb::dbInst_create $block [$db findMaster $flop] {u_reg_block.irq_status\[2\]$_SDFF_PP0_}]
[$status findITerm D] connect $status_next
[$status findITerm QN] connect $status_inverted
lappend added $status

# IRQ_ENABLE bit 2: loaded from byte 0 of a write, held otherwise
set enable_load [gate AND2x2$logic eco_irq_enable_load \
    [list A $write_enable B $strobe_low] Y eco_net_enable2_load]
set enable_written [gate AND2x2$logic eco_irq_enable_written \
    [list A $enable_load B $value_bit2] Y eco_net_enable2_written]
set enable_held [gate NOR2x1$logic eco_irq_enable_held \
    [list A $enable_load B $enable_inverted] Y eco_net_enable2_held]
set enable_next [gate OA21x2$logic eco_irq_enable_next \
    [list A1 $enable_written A2 $enable_held B $ctrl_running] Y eco_net_enable2_next]
set enable [odb::dbInst_create $block [$db findMaster $flop] {u_reg_block.irq_enable\[2\]$_SDFFE_PP0P_}]
[$enable findITerm D] connect $enable_next
[$enable findITerm QN] connect $enable_inverted
lappend added $enable

# Move a flip-flop's D pin onto a new function of its old D net
proc redrive {register master name inputs output} {
    set inst [register $register]
    set d [$inst findITerm D]
    set old [$d getNet]
    set net [gate $master $name [lmap item $inputs {expr {$item eq "OLD_D" ? $old : $item}}] Y $output]
    $d disconnect
    $d connect $net
    return $old
}

# cfg_irq: bit 2 joins the enabled causes
set both [gate NOR2x1$logic eco_irq_line_cause [list A $status_inverted B $enable_inverted] Y eco_net_line_cause]
redrive irq_flop AO21x1$logic eco_irq_line [list A1 $ctrl_running A2 $both B OLD_D] eco_net_line_next

# Read data: ID 0x4753_0002 and bit 2 of IRQ_STATUS and IRQ_ENABLE
set held [gate INVx1$logic eco_irq_read_held [list A [inverted read_held]] Y eco_net_read_held]
set read_high_zero [gate AND4x1$logic eco_irq_read_high \
    [list A [inverted "read_word\[1\]"] B [inverted "read_word\[2\]"] \
        C [inverted "read_word\[4\]"] D [inverted "read_word\[5\]"]] Y eco_net_read_high_zero]
set read_base [gate AND2x2$logic eco_irq_read_base [list A $held B $read_high_zero] Y eco_net_read_base]
set read_bit3 [gate INVx1$logic eco_irq_read_bit3 [list A [inverted "read_word\[3\]"]] Y eco_net_read_word3]
set read_bit0 [gate INVx1$logic eco_irq_read_bit0 [list A [inverted "read_word\[0\]"]] Y eco_net_read_word0]
set read_id_inverted [gate NAND3x1$logic eco_irq_read_id_inverted \
    [list A $read_base B [inverted "read_word\[0\]"] C [inverted "read_word\[3\]"]] Y eco_net_read_id_inverted]
set read_id [gate AND3x1$logic eco_irq_read_id \
    [list A $read_base B [inverted "read_word\[0\]"] C [inverted "read_word\[3\]"]] Y eco_net_read_id]
set read_status [gate AND3x1$logic eco_irq_read_status \
    [list A $read_base B $read_bit3 C [inverted "read_word\[0\]"]] Y eco_net_read_status]
set read_enable [gate AND3x1$logic eco_irq_read_enable \
    [list A $read_base B $read_bit3 C $read_bit0] Y eco_net_read_enable]
set status_bit [gate INVx1$logic eco_irq_status_bit [list A $status_inverted] Y eco_net_status2]
set enable_bit [gate INVx1$logic eco_irq_enable_bit [list A $enable_inverted] Y eco_net_enable2]
set read_bit2 [gate AO22x1$logic eco_irq_read_bit2 \
    [list A1 $read_status A2 $status_bit B1 $read_enable B2 $enable_bit] Y eco_net_read_bit2]
redrive {rdata_flop[0]} AND2x2$logic eco_irq_rdata0 [list A OLD_D B $read_id_inverted] eco_net_rdata0_next
redrive {rdata_flop[1]} OR2x2$logic eco_irq_rdata1 [list A OLD_D B $read_id] eco_net_rdata1_next
redrive {rdata_flop[2]} OR2x2$logic eco_irq_rdata2 [list A OLD_D B $read_bit2] eco_net_rdata2_next
puts "eco: [llength $added] cells added to the netlist in [elapsed]"

# Start each new cell at the centre of the placed pins on its nets, twice,
# so that cells fed only by new cells follow the others
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$cell getLocation] cell_x cell_y
            incr x $cell_x
            incr y $cell_y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $added {
        set centre [pin_centre $inst]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}

# Free the sites beside them: take out the fill in a window around the new
# cells, and keep a record of each filler to put back the ones that stay clear
set window_margin [expr {12 * [$block getDbUnitsPerMicron]}]
set xs {}
set ys {}
foreach inst $added {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers {}
set free_sites 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $window_x0 && [$box xMax] <= $window_x1 && [$box yMin] >= $window_y0 && [$box yMax] <= $window_y1} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        incr free_sites [expr {[$box getDX] / $site_width}]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fillers taken out of a [format %.1f [expr {($window_x1 - $window_x0) / 1000.0}]] x\
[format %.1f [expr {($window_y1 - $window_y0) / 1000.0}]] um window beside the register block, $free_sites free sites"

# Legalize the new cells only: every cell of the start database is locked
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}


# Clock each new flip-flop from the nearest clk_ctrl leaf of the register
# block, at most six new sinks a leaf, and give it the scan enable of the
# nearest register block flip-flop
set flops [lmap inst $added {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set leaves [dict create]
set scan_enables {}
dict for {name inst} $registers {
    set clock [pin_net $inst CLK]
    if {[string match *clk_ctrl* [$clock getName]]} {
        foreach iterm [$clock getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$clock getName] [list $clock [[$iterm getInst] getLocation] 0]
            }
        }
        lappend scan_enables [list [pin_net $inst SE] [$inst getLocation]]
    }
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
foreach inst $flops {
    set location [$inst getLocation]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf clock driver count
        if {$count < 6 && ($best eq "" || [distance $driver $location] < $best_distance)} {
            set best $name
            set best_distance [distance $driver $location]
        }
    }
    lassign [dict get $leaves $best] clock driver count
    [$inst findITerm CLK] connect $clock
    dict set leaves $best [list $clock $driver [expr {$count + 1}]]
    set nearest [lindex [lsort -integer -index 1 [lmap entry $scan_enables {
        list [lindex $entry 0] [distance [lindex $entry 1] $location]}]] 0 0]
    [$inst findITerm SE] connect $nearest
}
dict for {name leaf} $leaves {
    if {[lindex $leaf 2] > 0} {
        puts "eco: clock leaf $name takes [lindex $leaf 2] new flip-flops"
    }
}

# Thread the new flip-flops into the control chain, nearest first, between
# a register block flip-flop whose QN feeds the next scan input directly and
# that next flip-flop
proc scan_successor {inst} {
    foreach iterm [[pin_net $inst QN] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}
set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set before ""
dict for {name inst} $registers {
    if {![string match *clk_ctrl* [[pin_net $inst CLK] getName]] || [scan_successor $inst] eq ""} {
        continue
    }
    if {$before eq "" || [distance [$inst getLocation] $centre] < [distance [$before getLocation] $centre]} {
        set before $inst
    }
}
set after [scan_successor $before]
set order {}
set remaining $flops
set location [$before getLocation]
while {[llength $remaining] > 0} {
    set next [lindex [lsort -integer -index 1 [lmap inst $remaining {list $inst [distance [$inst getLocation] $location]}]] 0 0]
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set location [$next getLocation]
}
set link [pin_net $before QN]
foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [pin_net $inst QN]
}
[$after findITerm SI] disconnect
[$after findITerm SI] connect $link
puts "eco: [llength $order] flip-flops threaded between [$before getName] and [$after getName]"

# Follow the chain to its scan output, through the buffers that hold repair
# put on scan paths, and write the chain list with the new count for that
# chain
proc chain_next {inst} {
    set net [pin_net $inst QN]
    for {set depth 0} {$depth < 8} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $cell
            }
            if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                set buffer $cell
            }
        }
        if {$buffer eq ""} {
            return ""
        }
        set net [pin_net $buffer Y]
    }
    return ""
}
set chain_end $after
set chain_length 1
for {set guard 0} {$guard < 5000} {incr guard} {
    set next [chain_next $chain_end]
    if {$next eq ""} {
        break
    }
    set chain_end $next
    incr chain_length
}
set channel [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set found 0
set channel [open $flow_dir/scan_chains.txt w]
foreach line $chain_lines {
    set fields [split $line " "]
    if {![string match "#*" $line] && [lindex $fields 4] eq [$chain_end getName]} {
        lset fields 2 [expr {[lindex $fields 2] + [llength $order]}]
        set found 1
        puts "eco: chain [lindex $fields 0] now holds [lindex $fields 2] flip-flops"
    }
    puts $channel [join $fields " "]
}
close $channel
if {!$found} {
    error "eco: the chain that ends on [$chain_end getName] is not in $::env(ECO_CHAINS)"
}

# Delay the sampled count. The count crosses from clk_core to clk_ctrl,
# whose leaves come later, and in a trial on release 1.0's database these
# paths missed hold by up to 78.9 ps at FF once extracted, as 1.0's own
# count samples did before its repair put 8 BUFx2 on each. A chain of 10
# BUFx2 at about 9 ps each at FF is put in front of every sampled bit;
# repair_timing -hold, held to the new nets, stopped at 2 buffers a path
# (RSZ-0064).
estimate_parasitics -placement
report_corner_slack "eco: placed, estimated"
set chain_length 10
foreach sample $samples {
    set d [$sample findITerm D]
    set net [$d getNet]
    $d disconnect
    regexp {\[([0-9]+)\\?\]} [$sample getName] -> bit
    for {set stage 0} {$stage < $chain_length} {incr stage} {
        set net [gate BUFx2$logic eco_irq_hold_${bit}_$stage [list A $net] Y "eco_net_hold_${bit}\[$stage\]"]
        [lindex $added end] setLocation {*}[$sample getLocation]
        [lindex $added end] setPlacementStatus PLACED
    }
    $d connect $net
}

# IRQ_STATUS bit 2 also takes the count from clk_core, through the zero and
# growth gates only. In the first sign-off run of this ECO, the path from
# corrected_count[8] through the zero detect missed hold at FF by 3.8 ps
# once extracted (460 ps of setup to spare at SS), so a chain of 4 BUFx2
# (about 36 ps at FF, 130 ps at SS) goes in front of its D pin.
set status_chain_length 4
set d [$status findITerm D]
set net [$d getNet]
$d disconnect
for {set stage 0} {$stage < $status_chain_length} {incr stage} {
    set net [gate BUFx2$logic eco_irq_hold_status_$stage [list A $net] Y "eco_net_hold_status\[$stage\]"]
    [lindex $added end] setLocation {*}[$status getLocation]
    [lindex $added end] setPlacementStatus PLACED
}
$d connect $net
estimate_parasitics -placement
report_corner_slack "eco: count delayed, estimated"

# Legalize the delay buffers, the start database locked again
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set added [lmap inst [$block getInsts] {expr {[dict exists $before_cells [$inst getName]] ? [continue] : $inst}}]
puts "eco: [llength $added] cells new with the hold buffers"

# Put back every filler that no new cell overlaps
set new_boxes [lmap inst $added {$inst getBBox}]
set restored 0
foreach filler $fillers {
    lassign $filler name master location orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set clear 1
    foreach other $new_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "eco: [expr {[llength $fillers] - $restored}] fillers removed under new cells, $restored put back"
check_placement -verbose

# Take the wires off every net whose pins changed, and route those nets
# again over the other wires
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK} &&
        (![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net])} {
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_corrected_irq.rpt
global_connect
puts "eco: [llength $touched] nets to route, global routes in [elapsed]"

# Route them, then route again the nets that the router's markers name,
# twice at most
source $project/flow/scripts/route_common.tcl
set drc_report $reports/eco_corrected_irq_drc.rpt
set antenna_report $reports/eco_corrected_irq_antenna.rpt
lassign [route_and_count $drc_report $antenna_report] markers antenna_nets
puts "eco: touched nets routed, $markers router violations, in [elapsed]"
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
    set named [dict create]
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                regsub {^net:} $source {} name
                set net [$block findNet [string map {\\ {}} $name]]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set named [$net getName] $net
                }
            }
        }
    }
    close $channel
    foreach net [dict values $named] {
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
    puts "eco: round $round, wires of [dict size $named] nets named by markers taken off"
    lassign [route_and_count $drc_report $antenna_report] markers antenna_nets
    puts "eco: round $round, $markers router violations, in [elapsed]"
}
if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted; no database written"
}
if {$markers > 0 || $antenna_nets > 0} {
    error "eco: the router left $markers violations and $antenna_nets antenna nets; no database written"
}

# Count the change
puts "eco: [llength $added] cells added, [expr {[llength $fillers] - $restored}] fillers removed,\
[llength $touched] nets routed again"
write_db $flow_dir/5_2_eco.odb
puts "eco: wrote $flow_dir/5_2_eco.odb in [elapsed]"
