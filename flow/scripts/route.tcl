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

# Route on the global routes. The router's iterations stop at 30: in run
# full-1 it reached 3 M5 spacing markers by the 30th and held them through
# the 52nd, at up to 6 minutes an iteration. The markers left are counted
# below and stand in the stage's report.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1

# Repair antennas that the wires made, and route the repair
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports/antenna_route.rpt]
}

# Count what is left
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $channel
}
puts "route: $markers router violations, $antenna_nets nets break antenna rules"
if {![design_is_routed]} {
    error "route: nets are left unrouted"
}
report_design_area

write_db $flow_dir/5_route.odb
puts "route: wrote $flow_dir/5_route.odb"
