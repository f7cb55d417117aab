# Scan stitching

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage detail_place

# Stitch the chains afresh on the legal placement
source $project/flow/scripts/scan_stitch_chains.tcl
set block [ord::get_db_block]

# Build the scan enable tree afresh over the stitched flops
source $project/flow/scripts/fanout_tree.tcl
build_fanout_tree scan_en

# Buffer the new port nets and long chain hops
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement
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
