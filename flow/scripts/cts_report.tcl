# Timing of one mode at one corner

source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_path $::env(REPORT_FILE)

# Hold the test controls as sign-off does in this mode
open_corners $::env(REPORT_DATABASE) [list $corner]
set ::env(SIGNOFF_MODE) $mode
read_mode_sdc $mode
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "from placement"
}

set line "cts_report: $mode $corner, parasitics $parasitics:"
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    append line [format " %s WNS %.1f TNS %.1f ps (%d endpoints)," $check $worst $total $failing]
}
puts [string trimright $line ,]

set channel [open $report_path w]
puts $channel [string trimright $line ,]
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_path
