# Placed design checks for CI

source $::env(PROJECT_DIR)/flow/scripts/settings.tcl
source $platform/liberty_suppressions.tcl

# Take the mode, and optionally the stage and an SDC in place of the mode's
set mode $::env(CI_MODE)
set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "place"}]
set failures 0

proc fail {message} {
    global failures
    puts "ci: FAIL $message"
    incr failures
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ci: checking $stage.odb in mode $mode"

# Make every object query in the SDC fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci_real_$command
    proc ::$command {args} [format {
        set found [uplevel 1 [linsert $args 0 ::ci_real_%1$s]]
        if {![llength $found] && "-quiet" ni $args} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}

# Record every timing exception as it is made
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command ::ci_real_$command
    proc ::$command {args} [format {
        lappend ::exceptions [list %1$s $args]
        uplevel 1 [linsert $args 0 ::ci_real_%1$s]
    } $command]
}

set sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : [set ${mode}_sdc]}]
if {[catch {read_sdc $sdc} message]} {
    fail "the $mode SDC does not read: $message"
}
puts "ci: [llength $exceptions] exceptions in the $mode SDC"

# Check for unconstrained endpoints, missing delays and clock problems
estimate_parasitics -placement
if {![check_setup -verbose]} {
    fail "check_setup finds unconstrained or unclocked logic in mode $mode"
}

# Each exception must cover some path once the exceptions are lifted
foreach exception $exceptions {
    lassign $exception command arguments
    set filters {}
    foreach {key} {-from -through -to} {
        set index [lsearch -exact $arguments $key]
        if {$index >= 0} {
            lappend filters $key [lindex $arguments [expr {$index + 1}]]
        }
    }
    lappend filter_list $filters
    unset_path_exceptions {*}$filters
}
foreach exception $exceptions filters $filter_list {
    set paths [find_timing_paths {*}$filters -path_delay min_max -unconstrained -group_path_count 1]
    if {![llength $paths]} {
        set words {}
        foreach word [lindex $exception 1] {
            if {[string match _*_p_* [lindex $word 0]]} {
                set names {}
                foreach object $word {
                    lappend names [get_full_name $object]
                }
                set word "\[$names\]"
            }
            lappend words $word
        }
        fail "[lindex $exception 0] $words covers no path"
    }
}

# Check the macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "expected 8 macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# Check that every supply pin is on its rail and that each rail is one grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $rail} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $rail"
        }
    }
}
foreach rail {VDD VSS} {
    if {[catch {check_power_grid -net $rail -floorplanning -dont_require_terminals} message]} {
        fail "$rail grid: $message"
    }
}

if {$failures} {
    puts "ci: $failures failures in mode $mode"
    exit 1
}
puts "ci: mode $mode passes"
