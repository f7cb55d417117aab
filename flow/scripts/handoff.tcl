# Hand-off views

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Layout views
if {$view eq "layout"} {
    open_corners $flow_dir/final.odb {SS}
    write_abstract_lef -bloat_occupied_layers $handoff/floe_gso.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/floe_gso.v
    file copy -force $flow_dir/final.gds $handoff/floe_gso.gds
    puts "handoff: wrote floe_gso.lef, floe_gso.v and floe_gso.gds"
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
open_corners $flow_dir/final.odb [list $view]

# Model the functional mode from an SDC without the driving cell, because
# the model would count the clock port's driver into every arc
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set model_sdc $handoff/work/func_model.sdc
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Extract with the kit's rules, which hold one process corner for all three
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $handoff/floe_gso_$view.spef
read_spef $handoff/floe_gso_$view.spef
report_corner_slack "handoff: extracted"
write_timing_model -library_name floe_gso_$view -cell_name floe_gso $handoff/floe_gso_$view.lib
puts "handoff: wrote floe_gso_$view.spef and floe_gso_$view.lib"
