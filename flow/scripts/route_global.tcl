# Global routing

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
open_corners $flow_dir/4_cts.odb {SS FF}
read_mode_sdc func 20
set reports $flow_dir/reports
file mkdir $reports

# Route signals on M2 to M7 and clocks on M4 to M7; the platform ends at M7
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Layer adjustments
# With the platform's 0.25 on every layer, the first global route left M2 at
# 51% of its capacity, M3 at 40% and M4 at 37%, but M5 at 11% and M7 at 1%,
# and its overflow took seven extra passes to clear. M2 is given less, to
# move demand off the layer where the cell pins crowd, and M5 to M7 more,
# since the grid's straps already come out of their capacity.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Route, keeping the result even with overflow so that it can be judged. The
# router writes the congestion map only when overflow is left.
file delete $reports/congestion.rpt
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt \
    -allow_congestion -verbose

# Judge the route by its overflow before anything else
set congested 0
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set channel [open $reports/congestion.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "*violation type*" $line]} {
            incr congested
        }
        if {[regexp {overflow:(\d+)} $line -> amount]} {
            incr overflow $amount
        }
    }
    close $channel
}
puts "route_global: overflow $overflow in $congested gcells"

# Time the global routes
estimate_parasitics -global_routing
report_corner_slack "route_global: as routed"
if {$overflow > 0} {
    write_db $flow_dir/5_1_grt_congested.odb
    puts "route_global: FAILED, global routing left an overflow of $overflow in $congested gcells\
(map in $reports/congestion.rpt, database in $flow_dir/5_1_grt_congested.odb); detailed routing is not started"
    exit 1
}

# Repair slew, then setup and hold with routed parasitics, rerouting only
# the nets that change. Setup repair takes a quarter of the failing
# endpoints. On r11's tree it took 210 s and moved setup from -75.0 to
# -5.5 ps, mostly by swapping Vt.
#
# The slew margin is 30 %. In run full-4 a margin of 15 % (272 ps against
# sign-off's 320) left long nets in the south band, a scan chain's last flop
# 92 um from its output port and one 90-load net at 248 to 268 ps by this
# estimate, and extraction read up to 38 % more on them (0.370 ns). A miss
# that extraction still finds is repaired from the extraction in the ECO
# stage.
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 25 -max_passes 10
# The hold margin is 12 ps: in run full-4 a margin of 8 ps left FF hold at
# +6.7 ps here and -2.1 ps once extracted, on SRAM write-data pins.
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# Repair antennas where the technology has rules
set antenna_nets [check_antennas]
puts "route_global: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_antennas -report_file $reports/antenna_global.rpt
}

# Report
estimate_parasitics -global_routing
report_corner_slack "route_global: repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $flow_dir/5_1_grt.odb
puts "route_global: wrote $flow_dir/5_1_grt.odb"
