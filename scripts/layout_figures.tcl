# Utilization, clock skew and insertion delay
#
# Usage: openroad -exit scripts/layout_figures.tcl, with FIGURES_DATABASE,
# FIGURES_CORNER (SS, TT or FF), FIGURES_REPORT and optionally FIGURES_SPEF
# set. Times the functional mode at one corner, as sign-off does, and fails
# when a clock has no tree or a figure cannot be measured. Without
# FIGURES_SPEF the wires are estimated from the placement.

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
source $project/scripts/clock_report.tcl
set corner $::env(FIGURES_CORNER)
set report_path $::env(FIGURES_REPORT)
set failures {}

if {![file exists $::env(FIGURES_DATABASE)]} {
    puts "layout_figures: FAIL $::env(FIGURES_DATABASE) is missing"
    exit 1
}
open_corners $::env(FIGURES_DATABASE) [list $corner]
set ::env(SIGNOFF_MODE) func
read_mode_sdc func

# Read the parasitics. A SPEF that is named must be there.
if {[info exists ::env(FIGURES_SPEF)]} {
    if {![file exists $::env(FIGURES_SPEF)]} {
        puts "layout_figures: FAIL $::env(FIGURES_SPEF) is missing"
        exit 1
    }
    read_spef $::env(FIGURES_SPEF)
    set parasitics "extracted, [file tail $::env(FIGURES_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas by kind of instance
set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
set counts {cells 0 taps 0 fill 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
if {[dict get $counts cells] == 0} {
    lappend failures "no cells are placed"
}

# Walk each clock's network from its port, counting its repeaters and the
# largest fanout of any of its nets. A built tree drives a few dozen sinks a
# net at most, while an unbuilt one drives thousands.
proc tree_shape {net} {
    set repeaters 0
    set widest 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $master]} {
                continue
            }
            if {![string match ICG* $master]} {
                incr repeaters
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $repeaters $widest]
}
set widest_allowed 100

set channel [open $report_path w]
puts $channel "Layout figures at $corner, functional mode, parasitics $parasitics"
puts $channel [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] $core_area]
foreach kind {cells taps fill macros} {
    puts $channel [format "%-7s %7d instances, %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $channel [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports -quiet $name]
    set net [expr {$port eq "" ? "NULL" : [[$block findBTerm $name] getNet]}]
    if {$net eq "NULL"} {
        lappend failures "$name has no port"
        continue
    }
    lassign [tree_shape $net] repeaters widest
    puts $channel "clock $name: $repeaters repeaters, at most $widest loads on one net"
    if {$repeaters == 0 || $widest > $widest_allowed} {
        lappend failures "$name has no built tree ($repeaters repeaters, a net with $widest loads)"
    }
}
set figures [report_clock_figures $channel]
foreach clock [all_clocks] {
    if {![dict exists $figures [get_name $clock] $corner registers]} {
        lappend failures "no register insertion delay was measured for [get_name $clock]"
    }
}
close $channel

set channel [open $report_path]
puts -nonewline [read $channel]
close $channel
if {[llength $failures]} {
    foreach failure $failures {
        puts "layout_figures: FAIL $failure"
    }
    exit 1
}
puts "layout_figures: PASS, report in $report_path"
