# Scan stitching

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage detail_place

# Stitch the chains afresh on the legal placement
source $project/flow/scripts/scan_stitch_chains.tcl
set block [ord::get_db_block]

# Take the scan enable back to one net, so that repair builds it afresh as a
# tree. Slew repair alone strings its buffers one after another across the
# die, about twenty deep, so a fanout limit is set for this repair only.
proc flatten_repeaters {root} {
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
            } else {
                lappend sinks $iterm
            }
        }
        if {$net ne $root} {
            odb::dbNet_destroy $net
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    return [llength $sinks]
}
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_stitch: [flatten_repeaters $scan_enable] scan enable pins on one net"

# Buffer the scan enable, the new port nets and long chain hops
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_max_fanout 24 [current_design]
repair_design
global_connect

# Check that every port's net carries the port's name, as the netlist needs
set misnamed {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$bterm getIoType] eq "INPUT"} {
        lappend misnamed "[$bterm getName] ([$net getName])"
    }
}
if {[llength $misnamed]} {
    error "scan_stitch: input ports on nets of other names: [lrange $misnamed 0 9]"
}

# Legalize the port buffers and whatever repair added
detailed_placement
check_placement -verbose

# Report the slowest scan enable branch
estimate_parasitics -placement
report_checks -from [get_ports scan_en] -path_delay max -format full -digits 1

write_db $flow_dir/scan_stitch.odb
puts "scan_stitch: wrote $flow_dir/scan_stitch.odb"
