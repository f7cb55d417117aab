# Flow settings

# Platform
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir
set project $::env(PROJECT_DIR)
set tech_lef $platform/lef/asap7_tech_m7.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeregfile_128x64.lef]
set flavours {LVT RVT SLVT}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

# Read the cell libraries ahead of the macros, whose Liberty is in ns and pF,
# because the first library read sets the units of the SDC.
set slow_libs {}
foreach flavour $flavours {
    lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]]
}
lappend slow_libs {*}$macro_libs
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set site asap7sc7p5t
set func_sdc $project/constraints/func.sdc
set shift_sdc $project/constraints/shift.sdc

# Floorplan
set utilization 0.52
set aspect 1.6

# Core outline, fixed at RTL freeze from the frozen netlist at the target
# utilization and aspect ratio
set frozen_core_width 248.40
set frozen_core_height 155.52
set core_margin 2.16
set macro_halo 2.0
set ring_channel 12.0
set record_channel 12.0
set ring_to_record 16.0
set channel_density 60
set narrowest_channel 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16

# Tap cells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# VDD and VSS alternate half a pitch apart. M5 and M6 have one strap of each
# rail in every pitch, M7 two. The widths are from each layer's width table.
# In run full-2 the drop was 4.89% with 0.288 um on M6 and one M7 strap a
# pitch, most of it in the horizontal spread between the feed columns.
set strap_pitch 5.376
set m7_pitch 2.688
set rail_width 0.018
set m5_width 0.12
set m6_width 0.416
set m7_width 0.544
set macro_m5_pitch 2.688
set v6_cut_pitch {0.078 0.078}

# Bumps
# Each rail has a 50 um array, VSS offset from VDD by 25 um in x and y. A pad
# feeds every M7 strap of its rail that runs under it, at points spread
# evenly over the pad's length.
set bump_pitch 50.0
set bump_pad 16.0
set pad_points 7
set bump_origin_vdd {10.0 40.0}
set bump_offset_vss {25.0 25.0}

# Placement
set place_density 0.62
set place_padding 1
set routing_layers M2-M7
set clock_routing_layers M4-M7
set fanout_limit 24
set fanout_buffer BUFx6f_ASAP7_75t_L
set layer_adjustment 0.25
