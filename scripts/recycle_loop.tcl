# Recycle loop timing
#
# Usage: openroad -exit scripts/recycle_loop.tcl, with LOOP_DATABASE,
# LOOP_REPORT and optionally LOOP_SPEF, LOOP_SDC and LOOP_PATTERN set. Times
# the functional mode at SS, as sign-off does, and fails unless the tail
# registers of the space manager are found, every path into, out of and
# around them is timed as a plain single-cycle path, and the loop meets setup
# and hold.

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set pattern [expr {[info exists ::env(LOOP_PATTERN)] ? $::env(LOOP_PATTERN) : "*space_manager*tail*"}]
set sdc [expr {[info exists ::env(LOOP_SDC)] ? $::env(LOOP_SDC) : $func_sdc}]
set report_path $::env(LOOP_REPORT)
set failures {}

# Open the database with the functional constraints, as read_mode_sdc does
foreach input [list $::env(LOOP_DATABASE) $sdc] {
    if {![file exists $input]} {
        puts "recycle_loop: FAIL $input is missing"
        exit 1
    }
}
open_corners $::env(LOOP_DATABASE) {SS}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "recycle_loop: constraints $sdc"

# Read the parasitics. A SPEF that is named must be there.
if {[info exists ::env(LOOP_SPEF)]} {
    if {![file exists $::env(LOOP_SPEF)]} {
        puts "recycle_loop: FAIL $::env(LOOP_SPEF) is missing"
        exit 1
    }
    read_spef $::env(LOOP_SPEF)
    set parasitics "extracted, [file tail $::env(LOOP_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "recycle_loop: parasitics $parasitics"

# Find the tail registers. A flat netlist keeps a register's name on its
# instance, on its output net, or on the net of the inverter behind it.
proc register_names {cell} {
    set names [list [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        lappend names [get_full_name $net]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[regexp {^(INV|BUF)} [get_property $load_cell ref_name]]} {
                foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} {
                        lappend names [get_full_name $next]
                    }
                }
            }
        }
    }
    return $names
}
set tail_cells {}
set register_name {}
foreach cell [all_registers -cells] {
    # The spare flip-flops, whose outputs are open, are no tail registers,
    # and reading their output loads stopped the check on release-1.2-2's
    # final netlist with STA-2204
    if {[string match spare_* [get_full_name $cell]]} {
        continue
    }
    foreach name [register_names $cell] {
        if {[string match $pattern $name]} {
            lappend tail_cells $cell
            dict set register_name [get_full_name $cell] $name
            puts "recycle_loop: [get_full_name $cell] ($name)"
            break
        }
    }
}
if {![llength $tail_cells]} {
    puts "recycle_loop: FAIL no register matches $pattern"
    exit 1
}
set clock_pins {}
set data_pins {}
foreach cell $tail_cells {
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
    lappend data_pins {*}[get_pins -of_objects $cell -filter "name == D"]
}
puts "recycle_loop: [llength $tail_cells] tail registers"

# Check one path end: constrained, no path delay, and captured one period
# after launch (or at the launch edge for hold) by the clock that launched it
proc judge {path_end what} {
    upvar failures failures
    set label "$what [get_full_name [[[$path_end path] start_path] pin]] -> [get_full_name [$path_end pin]]"
    if {[$path_end is_unconstrained]} {
        lappend failures "$label is unconstrained"
        return
    }
    if {[$path_end is_path_delay]} {
        lappend failures "$label is bounded by a path delay exception"
        return
    }
    set clock [$path_end target_clk]
    set period [$clock period]
    set edge [expr {[$path_end data_required_time] - [$path_end target_clk_delay]}]
    if {[$path_end min_max] eq "max"} {
        set edge [expr {$edge + [$path_end margin]}]
        set expected $period
    } else {
        set edge [expr {$edge - [$path_end margin]}]
        set expected 0.0
    }
    if {abs($edge - $expected) > $period / 4.0} {
        lappend failures [format "%s is captured %.1f ps after launch, not %.1f" $label \
            [sta::time_sta_ui $edge] [sta::time_sta_ui $expected]]
    }
}

set channel [open $report_path w]
puts $channel "Recycle loop at SS, functional mode, parasitics $parasitics"
puts $channel "tail registers matching $pattern: [llength $tail_cells]"
proc pin_label {pin} {
    global register_name
    set cell [get_full_name [get_cells -of_objects $pin]]
    set label [get_full_name $pin]
    if {[dict exists $register_name $cell] && [dict get $register_name $cell] ne $cell} {
        append label " ([dict get $register_name $cell])"
    }
    return $label
}
proc write_header {channel title} {
    puts $channel "\n$title"
    puts $channel [format "%-10s %-60s %-60s" slack_ps startpoint endpoint]
}
proc write_paths {channel path_ends} {
    foreach path_end $path_ends {
        set start [pin_label [[[$path_end path] start_path] pin]]
        puts $channel [format "%10.1f %-60s %-60s" [sta::time_sta_ui [$path_end slack]] $start \
            [pin_label [$path_end pin]]]
    }
}

# The loop itself, tail to tail, for setup and hold. Each tail register is
# searched as a start point of its own, because the worst path to an
# endpoint hides any other start point's path that an exception relaxed.
set worst_setup ""
foreach {side title} {max "Loop, setup" min "Loop, hold"} {
    write_header $channel $title
    set endpoints {}
    foreach clock_pin $clock_pins {
        set path_ends [find_timing_paths -from $clock_pin -to $data_pins -path_delay $side \
            -group_path_count 10000 -endpoint_path_count 1]
        foreach path_end $path_ends {
            judge $path_end "loop $side"
            dict set endpoints [get_full_name [$path_end pin]] 1
            if {[$path_end slack] < 0} {
                lappend failures [format "loop %s slack %.1f ps at %s" $side [sta::time_sta_ui [$path_end slack]] \
                    [get_full_name [$path_end pin]]]
            }
            if {$side eq "max" && ($worst_setup eq "" || [$path_end slack] < $worst_setup)} {
                set worst_setup [$path_end slack]
            }
        }
        write_paths $channel $path_ends
    }
    if {[dict size $endpoints] < [llength $data_pins]} {
        lappend failures "only [dict size $endpoints] of [llength $data_pins] tail registers end a timed $side loop path"
    }
}

# Everything else into and out of the tail registers
foreach {title arguments} [list "Into the tail registers, setup" [list -to $data_pins] \
        "Out of the tail registers, setup" [list -from $clock_pins]] {
    set path_ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    foreach path_end $path_ends {
        judge $path_end "setup"
    }
    write_header $channel $title
    write_paths $channel $path_ends
}

# Nothing out of the tail registers may go untimed
foreach path_end [find_timing_paths -from $clock_pins -unconstrained -group_path_count 10000 -endpoint_path_count 1] {
    judge $path_end "unconstrained search"
}

set worst_text [expr {$worst_setup eq "" ? "not found" : [format "%.1f ps" [sta::time_sta_ui $worst_setup]]}]
puts $channel "\nWorst loop setup slack $worst_text"
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel

# Append the worst loop path in full
puts "recycle_loop: worst loop setup slack $worst_text, report in $report_path"
report_checks -from $clock_pins -to $data_pins -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 >> $report_path
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "recycle_loop: FAIL $failure"
    }
    exit 1
}
puts "recycle_loop: PASS"
