# Floe-GSO scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives every clock port at the shift rate in one phase.
set shift_period 5000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ctrl -period $shift_period [get_ports clk_ctrl]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Sign-off holds scan_en and test_mode at their shift values. The flow reads
# this file without SIGNOFF_MODE and leaves them free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Left free, test_mode switches the reset ports onto the port gating, a
    # path between two ports whose budgets leave nothing. It is static while
    # the chains shift.
    set_false_path -from [get_ports test_mode] -to [all_outputs]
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

# Set every port of a list to half the shift period against its domain's clock
proc set_shift_budget {clock period patterns} {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "set_shift_budget: no port matches $patterns"
    }
    set outside [at_mean_arrival $clock]
    set budget [expr {$period * 0.5}]
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -min 0 $port
            set_input_delay {*}$outside -max $budget $port
        } else {
            set_output_delay {*}$outside -min 0 $port
            set_output_delay {*}$outside -max $budget $port
        }
    }
}

# Core domain ports
set_shift_budget clk_core $shift_period {vtx_in_* setup_out_* tile_* l2_* rst_core_n rst_l2_n scan_en test_mode}
set_shift_budget clk_core $shift_period {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}

# Control domain ports
set_shift_budget clk_ctrl $shift_period {cfg_* rst_ctrl_n scan_in[14] scan_out[14]}

# Fabric domain ports
set_shift_budget clk_fabric $shift_period {fabric_* rst_fabric_n scan_in[15] scan_out[15]}

# Resets
# In test mode the reset ports drive the port gating directly. The tester holds
# them inactive while the chains shift, so a path from a reset port to an
# output carries no shift data.
set_false_path -from [get_ports {rst_core_n rst_ctrl_n rst_fabric_n rst_l2_n}] -to [all_outputs]
