# Detailed routing steps shared by the route and ECO stages

# Route on the global routes, repair antennas that the wires made and route
# the repair, then count what the router left. The iterations stop at 30: in
# run full-1 the router reached 3 M5 spacing markers by the 30th and held
# them through the 52nd, at up to 6 minutes an iteration. Returns the number
# of router markers and of nets that break antenna rules.
proc route_and_count {drc_report antenna_report} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1
    set antenna_nets [check_antennas]
    for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
        repair_antennas -iterations 5 -ratio_margin 30
        detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
        set antenna_nets [check_antennas -report_file $antenna_report]
    }
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        foreach line [split [read $channel] \n] {
            if {[string match "*violation type*" $line]} {
                incr markers
            }
        }
        close $channel
    }
    return [list $markers $antenna_nets]
}
