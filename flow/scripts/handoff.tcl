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
    file copy -force $flow_dir/final.gds $handoff/floe_gso.gds
    file copy -force $project/flow/platform/derive.tcl $handoff/derive.tcl
    puts "handoff: wrote floe_gso.lef, floe_gso.v, floe_gso.gds and derive.tcl"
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

# Drive the clock ports ideally in the model's constraints. The model would
# otherwise count the clock driver into every arc, and the top adds its own.
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
set drivers [regexp -all -line {^\s*set_driving_cell } $constraints]
set changed [regsub -all -line {^(\s*set_driving_cell .*)\[all_inputs\]\s*$} $constraints \
    {\1[all_inputs -no_clocks]} constraints]
if {$drivers != 1 || $changed != 1} {
    error "handoff: func.sdc must set one driving cell on \[all_inputs\], found $drivers lines and $changed to change"
}
set model_sdc $handoff/work/func_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts "handoff: read [file tail $model_sdc], clock ports without a driving cell"

# Extract with the kit's rules, which hold one process corner for all three
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $handoff/floe_gso_$view.spef
read_spef $handoff/floe_gso_$view.spef
report_corner_slack "handoff: extracted"
write_timing_model -library_name floe_gso_$view -cell_name floe_gso $handoff/floe_gso_$view.lib
puts "handoff: wrote floe_gso_$view.spef and floe_gso_$view.lib"
