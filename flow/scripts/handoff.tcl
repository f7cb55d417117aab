# Hand-off views

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff $handoff/work

# Layout views and the platform script
if {$view eq "layout"} {
    open_corners $flow_dir/final.odb {SS}
    write_abstract_lef -bloat_occupied_layers $handoff/floe_gso.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/floe_gso.v

    # Copy the files themselves, since a build may link them from elsewhere
    exec cp --dereference $flow_dir/final.gds $handoff/floe_gso.gds
    exec cp --dereference $project/flow/platform/derive.tcl $handoff/derive.tcl

    # Sort the pins by edge and port, each with its layer and extent
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set groups {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
                set distances [dict create \
                    south [expr {$y - [$die yMin] / $dbu}] north [expr {[$die yMax] / $dbu - $y}] \
                    west [expr {$x - [$die xMin] / $dbu}] east [expr {[$die xMax] / $dbu - $x}]]
                set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
                set along [expr {$edge in {north south} ? $x : $y}]
                regsub {\[\d+\]$} [$bterm getName] {} port
                dict lappend groups [list $edge $port [[$box getTechLayer] getName]] $along
            }
        }
    }

    # Write one line a port, with the closest spacing of its pins
    set channel [open $handoff/floe_gso_pins.txt w]
    puts $channel [format "%-6s %-20s %-5s %5s %9s %9s %9s" edge port layer pins from_um to_um pitch_um]
    foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
        set positions [lsort -real [dict get $groups $key]]
        set pitch ""
        for {set index 1} {$index < [llength $positions]} {incr index} {
            set step [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
            if {$pitch eq "" || $step < $pitch} {
                set pitch $step
            }
        }
        set pitch [expr {$pitch eq "" ? "-" : [format %.3f $pitch]}]
        puts $channel [format "%-6s %-20s %-5s %5d %9.3f %9.3f %9s" {*}$key [llength $positions] \
            [lindex $positions 0] [lindex $positions end] $pitch]
    }
    close $channel
    puts "handoff: wrote floe_gso.lef, floe_gso.v, floe_gso.gds, floe_gso_pins.txt and derive.tcl"
    exit 0
}

# Constraints of one mode, with the port budgets resolved against the built
# tree and the test controls held as sign-off holds them
if {$view in {func shift}} {
    open_corners $flow_dir/final.odb {SS}
    set ::env(SIGNOFF_MODE) $view
    read_mode_sdc $view
    write_sdc -no_timestamp $handoff/floe_gso_$view.sdc
    puts "handoff: wrote floe_gso_$view.sdc"
    exit 0
}

# Timing views, one corner a session. With several corners loaded, the fast
# view takes the slow clock-to-output, which hides hold misses at the top.
if {$view ni {SS TT FF}} {
    error "handoff: unknown view $view"
}
open_corners $flow_dir/final.odb [list $view]

# Leave every driving cell out of the model's constraints, because the model
# counts a driver into each arc and the top adds its own. Kept on the data
# inputs, it made the input hold times at FF 16 ps short.
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
set removed [regsub -all -line {^\s*set_driving_cell .*$} $constraints "" constraints]
set model_sdc $handoff/work/func_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts "handoff: read [file tail $model_sdc], $removed driving cell lines left out"

# Extract with the kit's rules, which hold one process corner for all three
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $handoff/floe_gso_$view.spef
read_spef $handoff/floe_gso_$view.spef
report_corner_slack "handoff: extracted"
write_timing_model -library_name floe_gso_$view -cell_name floe_gso $handoff/floe_gso_$view.lib
puts "handoff: wrote floe_gso_$view.spef and floe_gso_$view.lib"
