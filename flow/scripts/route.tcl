# Detailed routing

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
open_corners $flow_dir/5_1_grt.odb {SS}
read_mode_sdc func
set reports $flow_dir/reports
file mkdir $reports
if {![grt::have_routes]} {
    error "route: $flow_dir/5_1_grt.odb holds no global routes"
}
puts "route: [sta::thread_count] threads"

# Route on the global routes, repair antennas and count what is left
source $project/flow/scripts/route_common.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [route_and_count $reports/route_drc.rpt $reports/antenna_route.rpt] markers antenna_nets
puts "route: $markers router violations, $antenna_nets nets break antenna rules"
if {![design_is_routed]} {
    error "route: nets are left unrouted"
}
report_design_area

write_db $flow_dir/5_route.odb
puts "route: wrote $flow_dir/5_route.odb"
