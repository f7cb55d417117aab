# Clock gate cloning

# Split a list of {iterm x y} into groups of at most size sinks, halving
# along the longer side of their bounding box
proc split_sinks {sinks size} {
    set count [llength $sinks]
    if {$count <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups + 1) / 2 * $count / $groups}]
    return [concat [split_sinks [lrange $sorted 0 $first-1] $size] \
        [split_sinks [lrange $sorted $first end] $size]]
}

# Place an instance at a point, kept inside the core
proc place_within_core {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
}

# The registers behind a clock gate, each as {iterm x y}
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# A new gate of a master on the clock and enables of a gate, driving a new
# net, with a group of the gate's registers moved onto that net
proc copy_gate {gate master name net_name group} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$inst findITerm GCLK] connect $net
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# Place a gate at the centre of its group of registers
proc place_at_centroid {inst group} {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    place_within_core $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Give every group of nearby registers behind a clock gate a gate of its own.
# Synthesis makes one gate per enable, with up to 344 registers over 128 um
# behind it, and the tree builder then clocks the gate at the top of a subtree
# of two or three levels, about 200 ps before the registers that launch its
# enable (run full-3). A gate per group sits one level above its registers.
proc clone_clock_gates {size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set added 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set groups [split_sinks [gate_sinks $gate] $size]
        $gate swapMaster $master
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set inst $gate
            } else {
                set inst [copy_gate $gate $master "[$gate getName]_clone_$index" \
                    "[$output getName]_clone_$index" $group]
                incr added
            }
            place_at_centroid $inst $group
            incr index
        }
    }
    puts "cts: [llength $gates] clock gates, $added clones added, at most $size registers each"
}

# Worst setup slack over a list of pins, in ps
proc worst_pin_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Delay the clock of each gate whose enable misses setup, by a chain of
# buffers at its clock pin, as far as the paths that its registers launch
# allow. The enables are computed by registers on the free tree, while the
# tree builder clocks the gates on a tree of their own, up to 110 ps earlier
# (run r10). The gate's registers move by the same delay.
proc delay_clock_gates {buffer_name step margin limit} {
    set block [ord::get_db_block]

    # Decide every gate's chain on the timing before any change
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set enable_slack [worst_pin_slack [get_pins $name/ENA]]
        if {$enable_slack >= 0} {
            continue
        }
        set outputs {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [get_pins "[[$iterm getInst] getName]/[[$output getMTerm] getName]"]
                }
            }
        }
        set launched [worst_pin_slack $outputs]
        set count [expr {min($limit, int(ceil(($margin - $enable_slack) / $step)),
            int(floor(($launched - $margin) / $step)))}]
        puts [format "cts: %s enable %.1f ps, its registers' paths %.1f ps, %d buffers" \
            $name $enable_slack $launched [expr {max($count, 0)}]]
        if {$count >= 1} {
            lappend chains [list $inst $count]
        }
    }

    # Insert the chains next to the gates
    set master [[ord::get_db] findMaster $buffer_name]
    set added 0
    foreach chain $chains {
        lassign $chain inst count
        lassign [$inst getLocation] x y
        set clock_pin [$inst findITerm CLK]
        for {set index 0} {$index < $count} {incr index} {
            set feed [$clock_pin getNet]
            set buffer [odb::dbInst_create $block $master clkdelay_$added]
            set net [odb::dbNet_create $block clkdelay_${added}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            place_within_core $buffer $x $y
            incr added
        }
    }
    puts "cts: [llength $chains] clock gates delayed by $added buffers"
}

# Worst estimated slew, in ps, at the clock pins of registers, gates and
# SRAMs on the net that a clock driver's output drives, or -1 if the net
# drives only buffers of the tree
proc clock_load_slew {inst output} {
    set worst -1.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Split the registers behind a clock gate into two groups along the longer
# side of their spread, and give the second group a new gate of the same
# master beside it
proc split_clock_gate {inst} {
    set block [ord::get_db_block]
    set output [[$inst findITerm GCLK] getNet]
    set sinks [gate_sinks $inst]
    if {[llength $sinks] < 2} {
        return 0
    }
    lassign [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved
    set serial 0
    while {[$block findInst "[$inst getName]_split_$serial"] ne "NULL"} {
        incr serial
    }
    set clone [copy_gate $inst [$inst getMaster] "[$inst getName]_split_$serial" \
        "[$output getName]_split_$serial" $moved]
    place_at_centroid $inst $kept
    place_at_centroid $clone $moved
    return 1
}

# Give each clock driver (gate, or buffer of the built tree) that drives
# register, gate or SRAM clock pins the weakest master of its ladder at whose
# output those pins see at most limit ps, by the placement estimate at SS.
# ladders maps a master to the next stronger one. A gate at the top of its
# ladder that still misses is split in two. In run full-4 every clone was an
# ICGx4, whose output slew at TT is 89.7 ps into 46 fF by its table, and the
# widest groups read 85.7 ps at TT once extracted against the limit of 60
# ps; ICGx5 gives 74.4 ps into the same load. A changed gate loads the tree
# above it differently, so the tree's leaf buffers are judged in the same
# rounds. Each
# round moves a driver up one master, or splits it, and estimates again.
proc clock_drivers {ladders} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $ladders $name]} {
            continue
        }
        set output [expr {[string match ICG* $name] ? "GCLK" : "Y"}]
        set net [[$inst findITerm $output] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend drivers [list $inst $output]
        }
    }
    return $drivers
}
proc size_clock_drivers {ladders limit} {
    set counts [dict create]
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set worst 0.0
        foreach driver [clock_drivers $ladders] {
            lassign $driver inst output
            set name [[$inst getMaster] getName]
            set slew [clock_load_slew $inst $output]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $limit} {
                continue
            }
            set next [dict get $ladders $name]
            if {$next ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $next]
                dict incr counts "$name to $next"
                incr changed
            } elseif {$output eq "GCLK" && [split_clock_gate $inst]} {
                dict incr counts "$name split"
                incr changed
            }
        }
        puts [format "cts: clock driver sizing round %d, worst clock pin slew %.1f ps, %d drivers changed" \
            $round $worst $changed]
        if {$changed == 0} {
            break
        }
    }
    estimate_parasitics -placement
    set worst 0.0
    set over {}
    foreach driver [clock_drivers $ladders] {
        lassign $driver inst output
        set slew [clock_load_slew $inst $output]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            lappend over [format "%s (%s) %.1f ps" [$inst getName] [[$inst getMaster] getName] $slew]
        }
    }
    puts [format "cts: clock drivers changed: %s; worst clock pin slew %.1f ps, %d drivers over %.1f ps" \
        [expr {[dict size $counts] ? $counts : "none"}] $worst [llength $over] $limit]
    foreach line $over {
        puts "cts: over the limit: $line"
    }
}
