# Floe-GSO functional mode

source /opt/signoff/sdc.tcl

# Core clock
set core_period 943.4
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Control clock
# The divider outside the block makes clk_ctrl from clk_core, so the two are
# timed as one family.
set ctrl_period [expr {2 * $core_period}]
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -divide_by 2 [get_ports clk_ctrl]

# Fabric clock
set fabric_period 1000
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clk_ctrl edge arrives 0 to 100 ps after clk_core at the ports. A source
# latency on a generated clock would replace the measured one, so the window
# is added to the uncertainty of the crossings that it can hurt: hold from
# core to control and setup from control to core.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -hold [expr {8 + 100}]
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -setup [expr {28 + 100}]

# Test controls
# Sign-off holds scan_en and test_mode at their functional values. The flow
# reads this file without SIGNOFF_MODE and leaves them free, so that the shift
# paths through the scan inputs get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Set the outside delay of every port in a list to a share of its clock's period
proc set_port_budget {clock period percent patterns} {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "set_port_budget: no port matches $patterns"
    }
    set outside [at_mean_arrival $clock]
    set budget [expr {$period * $percent / 100.0}]
    set inputs [filter_ports $ports input]
    set outputs [filter_ports $ports output]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min 0 $inputs
        set_input_delay {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0 $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}

proc filter_ports {ports direction} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# Vertex emit, north edge
set_port_budget clk_core $core_period 50 {vtx_in_*}

# Rasterizer setup, east edge
set_port_budget clk_core $core_period 40 {setup_out_*}

# Tiler, south edge
set_port_budget clk_core $core_period 40 {tile_*}

# L2 master, west edge
set_port_budget clk_core $core_period 55 {l2_*}

# Registers, south edge
set_port_budget clk_ctrl $ctrl_period 50 {cfg_*}

# Fabric pass-through, west to east
set_port_budget clk_fabric $fabric_period 45 {fabric_*}

# Scan and test
# Chains 0 to 13 are stitched in the core domain, chain 14 in the control
# domain and chain 15 in the fabric domain.
set_port_budget clk_core $core_period 50 {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
set_port_budget clk_ctrl $ctrl_period 50 {scan_in[14] scan_out[14]}
set_port_budget clk_fabric $fabric_period 50 {scan_in[15] scan_out[15]}

# Resets
# Each reset is asynchronous and enters a two-stage synchronizer in its own
# domain. Sign-off times the reset ports in this mode as reset crossings,
# bounds their paths to one core period and cuts their hold, since the
# synchronizer takes any arrival. In shift mode it times them as ports
# against the registers' mean clock arrival, hold too, over the same path
# into the first stage. The flow reads this file only, so before the tree
# the reset ports take that shift-mode reference as single-cycle paths, and
# keep their hold check so that the first stages get hold repair. Once the
# tree is built, the flow sets their delays and bounds itself
# (bound_reset_ports in flow/scripts/cts_corners.tcl).
set resets [get_ports {rst_core_n rst_ctrl_n rst_fabric_n rst_l2_n}]
foreach {clock ports} {clk_core {rst_core_n rst_l2_n} clk_ctrl rst_ctrl_n clk_fabric rst_fabric_n} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set_input_delay 0 -clock $clock [get_ports $ports]
    } elseif {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $ports]
    }
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay $core_period -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}

# Free test controls in the flow
# Left free, scan_en and test_mode reach all three domains, and clk_fabric has
# no edge relation to clk_core. They change only between shift and capture,
# which the tester spaces by at least one shift period, so the flow bounds
# them by 5 ns and cuts their hold checks.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set test_controls [get_ports {scan_en test_mode}]
    set_max_delay 5000 -ignore_clock_latency -from $test_controls
    set_false_path -hold -from $test_controls

    # With test_mode free, the reset ports also reach the port gating through
    # the test bypass, a path between two ports that sign-off holds off.
    set_false_path -from $resets -to [all_outputs]
}
