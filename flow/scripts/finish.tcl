# Finishing

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
open_corners $flow_dir/5_2_eco.odb {SS}
read_mode_sdc func
set block [ord::get_db_block]

# Fill every empty site. Only plain fillers go in, because decap cells added
# after routing can break spacing to the wires already there. The placer
# matches each gap's threshold implant, so every flavour is offered.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and its views before any extraction, which would drop
# the router's patches. The netlist leaves out fill and tap cells, which
# carry no logic.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v
write_sdc -no_timestamp $flow_dir/final.sdc
puts "finish: wrote final.odb, final.def, final.v and final.sdc"

# Stream the GDS with the platform's layer map, keeping cells as instances.
# The derived technology file names its LEFs from the DEF's folder, so a
# copy beside the DEF names them by absolute path instead.
set channel [open $platform/KLayout/asap7_m7.lyt]
set technology [read $channel]
close $channel
regsub -all {<lef-files>\.\./platform/} $technology "<lef-files>$platform/" technology
set channel [open $flow_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel
set cell_gds {}
foreach flavour {L R SL} {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# The SRAMs have no layout in the kit and stay empty cells, as the flow
# allows for them
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$flow_dir/final.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$flow_dir/final.gds \
    -rd tech_file=$flow_dir/final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote final.gds"

# Take a picture of the routed layout
exec klayout -zz -rd gds=$flow_dir/final.gds -rd layers=$platform/KLayout/asap7_m7.lyp \
    -rd out=$flow_dir/final.png -r $project/flow/scripts/finish_image.py >@ stdout 2>@ stderr
puts "finish: wrote final.png"
