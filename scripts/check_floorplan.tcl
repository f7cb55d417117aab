# Floorplan and scan targets

source $::env(PROJECT_DIR)/flow/scripts/settings.tcl

# Check the placed design unless CHECK_DB names another
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
set failures 0
set open_items 0

# A miss whose item stands in signoff/pending as floorplan-check:ITEM is
# reported as open and does not fail the check while its figure is no worse
# than the figure that the row gives, the first number before a % in its
# reason. A figure further from the target than the row's, or a row that
# gives no figure, fails. PENDING_FILE names another file of rows.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "$project/signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan-check:(\S+)\s+(\S.*)$} $line -> item reason]} {
            set figure ""
            regexp {([0-9]+(?:\.[0-9]+)?)\s*%} $reason -> figure
            dict set pending $item $figure
        }
    }
    close $channel
}

# Report a miss. MEASURED and TARGET, in the units of the row's figure, say
# how far the design is from the target, to compare with a pending row.
proc fail {message {item ""} {measured ""} {target ""}} {
    global failures open_items pending pending_file
    if {$item ne "" && [dict exists $pending $item]} {
        set listed [dict get $pending $item]
        if {$listed eq "" || $measured eq ""} {
            puts "check_floorplan: FAIL $message (floorplan-check:$item in $pending_file gives no figure to compare)"
            incr failures
        } elseif {abs([format %.1f $measured] - $target) > abs($listed - $target) + 1e-9} {
            puts "check_floorplan: FAIL $message, worse than the $listed % of floorplan-check:$item in $pending_file"
            incr failures
        } else {
            puts "check_floorplan: OPEN $message, no worse than the $listed % of floorplan-check:$item in $pending_file"
            incr open_items
        }
        return
    }
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "check_floorplan: ok $message"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Routing layers: M1 to M7 in the technology, the settings and the layout
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    fail "technology has routing layers $routing"
} elseif {[lindex [split $routing_layers -] end] ne "M7" || [lindex [split $clock_routing_layers -] end] ne "M7"} {
    fail "flow routes up to $routing_layers and clocks up to $clock_routing_layers, not M7"
} else {
    pass "routing layers M1 to M7"
}
set config [read [set channel [open $platform/config.mk]]]
close $channel
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $config]} {
    fail "platform config does not set MAX_ROUTING_LAYER to M7"
}

# Utilization near 52% and a 1.6:1 outline
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set measured [expr {100.0 * $cell_area / ($core_width * $core_height)}]
set spare_share [expr {100.0 * $spare_area / ($core_width * $core_height)}]
set aspect_measured [expr {$core_width / $core_height}]
set tolerance 4.0
if {abs($measured - 100 * $utilization) > $tolerance} {
    fail [format "utilization %.1f%% is not within %.0f points of %.0f%% (spare groups %.1f%% of it)" \
        $measured $tolerance [expr {100 * $utilization}] $spare_share] utilization $measured [expr {100 * $utilization}]
} else {
    pass [format "utilization %.1f%% (cells, taps and macros over the core; spare groups %.1f%% of it)" \
        $measured $spare_share]
}
if {abs($aspect_measured - $aspect) > 0.02} {
    fail [format "core is %.2f x %.2f um, aspect %.3f, not %.1f" $core_width $core_height $aspect_measured $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect_measured]
}

# Macro keep-outs: a hard blockage and no row within each macro's halo, and
# once placement is legal, no cell there either
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set failures_before $failures
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
foreach macro $macros {
    set keep_out [$macro getBBox]
    set x1 [expr {[$keep_out xMin] - $halo}]
    set y1 [expr {[$keep_out yMin] - $halo}]
    set x2 [expr {[$keep_out xMax] + $halo}]
    set y2 [expr {[$keep_out yMax] + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == 0 && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$macro getName] has no placement blockage over its halo"
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            fail "row [$row getName] runs into the halo of [$macro getName]"
            break
        }
    }
}
set legal 1
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_heights [$box yMin]]} {
        set legal 0
        break
    }
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
            [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies inside the keep-out of [$macro getName]"
            }
        }
    }
}
if {$legal && $intruders} {
    fail "$intruders cells inside macro keep-outs"
} elseif {$failures > $failures_before} {
    fail "macro keep-outs are incomplete"
} elseif {$legal} {
    pass "no cell inside a [format %.1f $macro_halo] um macro keep-out"
} else {
    pass "keep-outs blocked and cut from the rows, cells not yet legal"
}
foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        set gap_x [microns [expr {max([$box xMin], [$other_box xMin]) - min([$box xMax], [$other_box xMax])}]]
        set gap_y [microns [expr {max([$box yMin], [$other_box yMin]) - min([$box yMax], [$other_box yMax])}]]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap > 0.5 && $gap < $narrowest_channel} {
            fail [format "%s and %s are %.2f um apart, neither abutted nor a channel" [$macro getName] [$other getName] $gap]
        }
    }
}

# Macro orientation: every bank faces its pins to a channel that a bank of
# the same kind faces from the other side
proc pin_side {inst} {
    # The macros keep their pins on the west edge in R0
    return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
foreach kind {fakeram_256x128 fakeregfile_128x64} {
    set banks {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $kind} {
            lappend banks $macro
        }
    }
    set facing 0
    foreach bank $banks {
        set box [$bank getBBox]
        set partner ""
        foreach other $banks {
            set other_box [$other getBBox]
            set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            if {$overlap_y <= 0} {
                continue
            }
            if {[pin_side $bank] eq "east" && [pin_side $other] eq "west" && [$other_box xMin] > [$box xMax]} {
                set partner $other
            }
            if {[pin_side $bank] eq "west" && [pin_side $other] eq "east" && [$other_box xMax] < [$box xMin]} {
                set partner $other
            }
        }
        if {$partner eq ""} {
            fail "[$bank getName] ([$bank getOrient]) faces no bank across a channel"
        } else {
            incr facing
        }
    }
    if {$facing == [llength $banks]} {
        pass "$facing $kind banks face their channels"
    }
}

# Ring in the middle: the ring's centre within a fifth of the core width of the core's centre
set ring_left [$core xMax]
set ring_right [$core xMin]
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
        set ring_left [expr {min($ring_left, [[$macro getBBox] xMin])}]
        set ring_right [expr {max($ring_right, [[$macro getBBox] xMax])}]
    }
}
set ring_offset [microns [expr {($ring_left + $ring_right) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
if {abs($ring_offset) > $core_width / 5} {
    fail [format "ring centre is %.1f um from the core centre" $ring_offset]
} else {
    pass [format "ring centre %.1f um from the core centre" $ring_offset]
}

# Pin sides by interface
set sides {
    vtx_in_* north setup_out_* east fabric_in_* west fabric_out_* east l2_* west
    tile_* south cfg_* south clk_* south rst_* south scan_* south test_mode south
}
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set actual [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" :
        $x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : "inside"}]
    if {$expected eq "" || $actual ne $expected} {
        incr wrong
        if {$wrong <= 10} {
            fail "pin $name is on the $actual edge, not the [expr {$expected eq {} ? {unassigned} : $expected}]"
        }
    }
}
if {$wrong} {
    fail "$wrong pins on the wrong edge"
} else {
    pass "every pin on its interface's edge"
}

# Scan chains: each scan input runs through scan flops of one clock domain to
# its scan output, and every scan flop is on a chain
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
# The spare flip-flops stay out of the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
# Follow a net through buffers and inverters to the scan input or output port
# that it reaches
proc next_in_chain {net chain} {
    set nets [list $net]
    while {[llength $nets]} {
        set further {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return {none {}}
}
set chained 0
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clock_ports {}
    set reaches_out 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_in_chain $net $chain] kind object
        if {$kind eq "port"} {
            set reaches_out 1
            break
        }
        if {$kind ne "flop"} {
            break
        }
        incr length
        dict set clock_ports [clock_port [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm QN] getNet]
    }
    if {!$reaches_out || $length == 0} {
        fail "chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\]"
        continue
    }
    if {[dict size $clock_ports] != 1} {
        fail "chain $chain mixes clock domains [dict keys $clock_ports]"
    }
    incr chains
    incr chained $length
}
if {$chains == $scan_chains && $chained == $scan_flops} {
    pass "$chains scan chains, each in one clock domain, hold all $scan_flops scan flops ($spare_flops spare flops outside)"
} elseif {$chains == $scan_chains} {
    fail "the chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures, $open_items open"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: every other target met, $open_items open in $pending_file"
} else {
    puts "check_floorplan: all targets met"
}
