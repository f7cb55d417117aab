# Scan chains by location

# Chains stay inside one clock domain, so no chain needs a lockup latch. The
# gated and free branches of a domain hang on one tree and are balanced by it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set domains {clk_core clk_ctrl clk_fabric}
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# Find the pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Walk up from a net through repeaters, and through clock gates by their
# clock pin, to the port that feeds it; empty if logic comes first
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Remove repeaters and tie cells left driving nothing once a net lost its loads
proc sweep_dangling {net} {
    global block
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            return
        }
        set driver [net_driver $net]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[is_repeater $inst]} {
                set next [[$inst findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                return
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops {inst x y} by a serpentine along one axis: bands across the
# long axis, each walked along the short axis, turning at every band
proc serpentine {flops long_index descending} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set short_index [expr {3 - $long_index}]
    set long_values {}
    set short_values {}
    foreach flop $flops {
        lappend long_values [lindex $flop $long_index]
        lappend short_values [lindex $flop $short_index]
    }
    set long_low [tcl::mathfunc::min {*}$long_values]
    set long_span [expr {max(0.1, [tcl::mathfunc::max {*}$long_values] - $long_low)}]
    set short_span [expr {max(0.1, [tcl::mathfunc::max {*}$short_values] - [tcl::mathfunc::min {*}$short_values])}]

    # Pick the band count that balances band turns against steps inside a band
    set bands [expr {max(1, round(sqrt([llength $flops] * $long_span / (3.0 * $short_span))))}]
    set banded {}
    foreach flop $flops {
        set offset [expr {[lindex $flop $long_index] - $long_low}]
        set band [expr {min($bands - 1, int($offset * $bands / $long_span))}]
        if {$descending} {
            set band [expr {$bands - 1 - $band}]
        }
        dict lappend banded $band $flop
    }
    set ordered {}
    foreach band [lsort -integer [dict keys $banded]] {
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index $short_index [dict get $banded $band]]
    }
    return $ordered
}

# Order flops gate by gate: the flops of one clock net together, and the
# nets by a serpentine of their centres. A link between two clock gates'
# branches needs hold buffers at FF, and in run full-2, stitched by location
# alone, about 4,500 links crossed branches and 2,655 of those between two
# gates took a buffer.
proc gate_by_gate {flops along descending} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            set x [expr {$x + [lindex $flop 1]}]
            set y [expr {$y + [lindex $flop 2]}]
        }
        lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set ordered {}
    foreach centre [serpentine $centres $along $descending] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $centre 0]] $along $descending]
    }
    return $ordered
}

# Find the scan flops and the domain of each
set flops_of [dict create]
foreach domain $domains {
    dict set flops_of $domain {}
}
set first_stages {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend unscanned [$inst getName]
        continue
    }
    if {![string match SDFH* $master]} {
        continue
    }

    # Leave the spare flip-flops out, with every input but the clock tied low
    if {[string match spare_* [$inst getName]]} {
        continue
    }

    # Keep every synchronizer's first stage out of the chains. It sees the
    # asynchronous reset port, and the crossing check allows it no load but
    # the second stage. Its scan input is tied low, so that the reset port
    # reaches no scan input either.
    if {[string match rst_* [source_port [[$inst findITerm D] getNet]]]} {
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        if {$old_net ne "NULL"} {
            sweep_dangling $old_net
        }
        set tie [odb::dbInst_create $block $tie_master scan_tie_[llength $first_stages]]
        set tie_net [odb::dbNet_create $block scan_tie_low_[llength $first_stages]]
        [$tie findITerm L] connect $tie_net
        $scan_input connect $tie_net
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend first_stages [$inst getName]
        continue
    }

    set domain [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of $domain]} {
        error "scan_stitch: [$inst getName] is clocked from '$domain', not from a clock port"
    }
    dict lappend flops_of $domain [list $inst {*}[location $inst]]
}
if {[llength $unscanned]} {
    error "scan_stitch: [llength $unscanned] flops have no scan input, such as [lrange $unscanned 0 4]"
}
puts "scan_stitch: synchronizer first stages kept out of the chains: [lsort $first_stages]"

# Take each chain's domain from the clock of its scan_in budget in the SDC
proc port_clock {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set clock ""
    while {[$paths has_next]} {
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [[$paths next] tag] -> clock]} {
            break
        }
    }
    $paths finish
    return $clock
}
set chains {}
foreach domain $domains {
    dict set chains $domain {}
}
for {set index 0} {$index < $chain_count} {incr index} {
    set domain [port_clock "scan_in\[$index\]"]
    if {![dict exists $chains $domain]} {
        error "scan_stitch: scan_in\[$index\] is timed against '$domain' in the SDC, not against a domain clock"
    }
    dict lappend chains $domain $index
}

# Compare with a share by flop count: one chain a domain, and each further
# chain to the domain whose chains are then the longest
set total 0
foreach domain $domains {
    set count [llength [dict get $flops_of $domain]]
    if {$count == 0 || ![llength [dict get $chains $domain]]} {
        error "scan_stitch: $domain has $count scan flops and chains [dict get $chains $domain]"
    }
    dict set share $domain 1
    incr total $count
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
    set longest ""
    foreach domain $domains {
        set length [expr {double([llength [dict get $flops_of $domain]]) / [dict get $share $domain]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr share $longest
}
foreach domain $domains {
    set given [llength [dict get $chains $domain]]
    puts "scan_stitch: $domain has [llength [dict get $flops_of $domain]] flops, chains [dict get $chains $domain],\
[dict get $share $domain] by flop count"
    if {[dict get $share $domain] != $given} {
        puts "scan_stitch: WARNING the SDC gives $domain $given chains, the flop count [dict get $share $domain]"
    }
}

# Cut each domain into strips of equal count across its long side, and walk
# each strip out along one half and back along the other, so that both ends
# of a chain lie on the same edge
set orders {}
foreach domain $domains {
    set flops [dict get $flops_of $domain]
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set across [expr {$width >= $height ? 1 : 2}]
    set flops [lsort -real -index $across $flops]
    set indices [dict get $chains $domain]

    # Match strips to scan ports in the same order along the edge
    set ports {}
    foreach index $indices {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port scan_in\[$index\]"
        }
        lassign [$bterm getFirstPinLocation] found port_x port_y
        lappend ports [list $index [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
    }
    set ports [lsort -real -index $across $ports]

    set count [llength $flops]
    set strips [llength $indices]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $flops [expr {$count * $strip / $strips}] [expr {$count * ($strip + 1) / $strips - 1}]]
        lassign [lindex $ports $strip] index port_x port_y
        set port_position [expr {$across == 1 ? $port_y : $port_x}]

        # Split the strip into halves and start at the end nearer the port
        set along [expr {3 - $across}]
        set part [lsort -real -index $across $part]
        set half [expr {[llength $part] / 2}]
        set out [lrange $part 0 [expr {$half - 1}]]
        set back [lrange $part $half end]
        set along_values {}
        foreach flop $part {
            lappend along_values [lindex $flop $along]
        }
        set low [tcl::mathfunc::min {*}$along_values]
        set high [tcl::mathfunc::max {*}$along_values]
        set from_high [expr {abs($port_position - $high) < abs($port_position - $low)}]
        set order [concat [gate_by_gate $out $along $from_high] [gate_by_gate $back $along [expr {!$from_high}]]]
        dict set orders $index [list $domain $order]
    }
}

# Give a port a buffer of its own, and return the net on the core side
proc buffer_port {bterm {inner_net NULL}} {
    global block port_buffer_master
    set name [$bterm getName]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL"} {
        sweep_dangling $old_net
    }
    regsub -all {[\[\]]} $name _ plain
    set plain [string trimright $plain _]

    # Give the port net the port's name. The Verilog writer joins an input
    # port only to a net of its own name, and leaves any other one floating.
    set old_port_net [$block findNet $name]
    if {$old_port_net ne "NULL"} {
        $old_port_net rename ${plain}_unstitched
    }
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    if {$inner_net eq "NULL"} {
        set inner_net [odb::dbNet_create $block ${plain}_scan]
    }
    set buffer [odb::dbInst_create $block $port_buffer_master ${plain}_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $port_net
    }

    # Put it just inside the core beside the pin; detailed placement legalizes it
    set core [$block getCoreArea]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $inner_net
}

# Connect each chain from its input port through its flops to its output port
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain domain flops first last"
set order_file [open $flow_dir/scan_order.txt w]
set total_length 0.0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [dict get $orders $index] domain order
    set previous [buffer_port [$block findBTerm "scan_in\[$index\]"]]
    set length 0.0
    lassign [lrange [lindex $order 0] 1 2] last_x last_y
    set position 0
    foreach flop $order {
        lassign $flop inst x y
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        if {$old_net ne "NULL"} {
            sweep_dangling $old_net
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain_${index}_$position]
        }
        set previous [$output getNet]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $order_file "$index $position [$inst getName]"
        incr position
    }
    buffer_port [$block findBTerm "scan_out\[$index\]"] $previous
    puts $chain_file "$index $domain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
    puts [format "scan_stitch: chain %2d %-10s %5d flops, %7.0f um between flops" $index $domain [llength $order] $length]
    set total_length [expr {$total_length + $length}]
}
close $chain_file
close $order_file
puts [format "scan_stitch: %d flops in %d chains, %.0f um between flops" $total $chain_count $total_length]

# Check that every scan enable, of flops and clock gates, comes from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set tied 0
set foreign {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {(![string match SDFH* $master] && ![string match ICG* $master]) || [string match spare_* [$inst getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set port [expr {$net eq "NULL" ? "" : [source_port $net]}]
    if {$port eq "scan_en"} {
        continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$net eq "NULL" || ($driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
        # A tied test enable gets scan_en, which is 0 in functional mode
        $enable disconnect
        if {$net ne "NULL"} {
            sweep_dangling $net
        }
        $enable connect $scan_enable
        incr tied
    } else {
        lappend foreign "[$inst getName] ($port)"
    }
}
puts "scan_stitch: $tied tied scan enables moved to scan_en"
if {[llength $foreign]} {
    puts "scan_stitch: WARNING [llength $foreign] scan enables come from logic, not scan_en: [lrange $foreign 0 9]"
}
