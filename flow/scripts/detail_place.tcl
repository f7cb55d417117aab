# Detailed placement

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage place

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

# Build a buffer tree for each test control
source $project/flow/scripts/fanout_tree.tcl
foreach port {scan_en test_mode} {
    build_fanout_tree $port
}

# Buffer every port, so that no port meets logic directly (sign-off's
# port_buffers item listed 136 ports in full-2)
buffer_ports -inputs -outputs

# Buffer long and heavy nets and fix slew and capacitance at SS, with 15% of
# the slew limit kept back for routing: in full-2 a BUFx24 driving 116 loads
# read 0.322 ns at SS and 0.362 ns at FF after routing, over the 0.32 ns limit
estimate_parasitics -placement
repair_design -slew_margin 15
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Repair setup at SS with placement parasitics: sizing, threshold-voltage
# swaps, buffering and cloning on the failing paths. Hold waits for the tree.
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_passes 10

# Connect the supply pins of the buffers that placement added
global_connect

# Legalize. The detailed placer takes partial blockages as hard ones, so
# the channel blockages, which have done their work in global placement, go.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/detail_place.odb
puts "detail_place: wrote $flow_dir/detail_place.odb"
