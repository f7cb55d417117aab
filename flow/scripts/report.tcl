# Placed design report

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
set mode $::env(REPORT_MODE)
open_stage detail_place [set ${mode}_sdc]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $flow_dir/report_$mode.txt

# Time the placed design at SS with ideal clocks
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
estimate_parasitics -placement
set channel [open $report_file w]
puts $channel "mode $mode, corner SS, clocks ideal, parasitics from placement"
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts $channel [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
}
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
check_setup -verbose >> $report_file
puts "report: timing in $report_file"

# Summarize the layout and take a picture, once
if {$mode eq "func"} {
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set channel [open $flow_dir/layout.txt w]
    puts $channel [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $channel [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts $channel [format "cells %d, %.0f um2; macros %.0f um2; utilization %.1f%%" \
        $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel

    # Route globally to see the congestion, without keeping the routes
    global_route -allow_congestion -congestion_report_file $flow_dir/congestion.rpt -verbose
    write_verilog $flow_dir/detail_place.v

    save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_dir/placed.png
    puts "report: picture in $flow_dir/placed.png"
}
