# Floorplan

source $::env(PROJECT_DIR)/flow/scripts/open.tcl

# Read the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design floe_gso
read_sdc $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area as it will be after scan replacement
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d cells, %.0f um2 with scan (%d flops), %.0f um2 of macros" \
    [llength [$block getInsts]] $cell_area $flops $macro_area]

# Size the core for the target utilization and aspect ratio, on a 2.16 um grid
# that holds whole rows, sites and M4 and M5 tracks, to compare with the
# frozen outline
set grid 2.16
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_height [snap [expr {sqrt($core_area / $aspect)}] $grid]
set sized_width [snap [expr {$sized_height * $aspect}] $grid]
puts [format "floorplan: the netlist sizes the core at %.2f x %.2f um, the frozen outline is %.2f x %.2f um" \
    $sized_width $sized_height $frozen_core_width $frozen_core_height]

# Keep the outline fixed at RTL freeze
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master, in bank order
proc find_macros {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -dictionary $found]
}
set ring_banks [find_macros fakeram_256x128 4]
set record_banks [find_macros fakeregfile_128x64 4]
puts "floorplan: ring banks $ring_banks"
puts "floorplan: record banks $record_banks"

set ring_master [$db findMaster fakeram_256x128]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set record_master [$db findMaster fakeregfile_128x64]
set record_width [expr {[$record_master getWidth] / double($dbu)}]
set record_height [expr {[$record_master getHeight] / double($dbu)}]

# Centre the macro field, ring west and records east, between the logic bands.
# Origins sit on a 0.432 um grid in x and the 2.16 um grid in y, so that the
# macros' M4 pins meet the tracks and their edges meet the rows.
set field_width [expr {4 * $ring_width + 2 * $ring_channel + $ring_to_record + 2 * $record_width + $record_channel}]
set field_x [expr {$core_margin + [snap [expr {($core_width - $field_width) / 2}] 0.432]}]
set ring_y [expr {$core_margin + [snap [expr {($core_height - $ring_height) / 2}] $grid]}]

# Place the ring banks as two mirrored pairs facing their channels, the
# pairs back to back
set bank_x $field_x
for {set pair 0} {$pair < 2} {incr pair} {
    set east_x [snap_up [expr {$bank_x + $ring_width + $ring_channel}] 0.432]
    place_macro -macro_name [lindex $ring_banks [expr {2 * $pair}]] -location [list $bank_x $ring_y] -orientation MY
    place_macro -macro_name [lindex $ring_banks [expr {2 * $pair + 1}]] -location [list $east_x $ring_y] -orientation R0
    lappend channels [expr {$bank_x + $ring_width}] $east_x
    set bank_x [snap_up [expr {$east_x + $ring_width}] 0.432]
}
set ring_east [expr {$east_x + $ring_width}]

# Place the record banks as two columns facing the tile scanner, one pair a row
set record_x [snap_up [expr {$ring_east + $ring_to_record}] 0.432]
set record_east_x [snap_up [expr {$record_x + $record_width + $record_channel}] 0.432]
set record_y [expr {$core_margin + [snap [expr {($core_height - 2 * $record_height) / 2}] $grid]}]
for {set pair 0} {$pair < 2} {incr pair} {
    set row_y [expr {$record_y + (1 - $pair) * $record_height}]
    place_macro -macro_name [lindex $record_banks [expr {2 * $pair}]] -location [list $record_x $row_y] -orientation MY
    place_macro -macro_name [lindex $record_banks [expr {2 * $pair + 1}]] -location [list $record_east_x $row_y] -orientation R0
}
foreach name [concat $ring_banks $record_banks] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s at %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Keep cells out of the macro halos, which the tap stage also cuts from the
# rows. The global placer sees only blockages, not missing rows.
foreach name [concat $ring_banks $record_banks] {
    set box [[$block findInst $name] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Thin the logic in front of the macro pins, so that the pins can be reached
proc add_partial_blockage {x1 y1 x2 y2 density} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $density
}
foreach {west east} $channels {
    add_partial_blockage $west $ring_y $east [expr {$ring_y + $ring_height}] $channel_density
}
add_partial_blockage [expr {$record_x + $record_width}] $record_y $record_east_x \
    [expr {$record_y + 2 * $record_height}] $channel_density

# Pins by interface and edge
set core_top [expr {$core_margin + $core_height}]
set corridor_top [expr {max($ring_y, $core_margin + 20.0)}]
proc pin_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Vertex emit enters from the north, over the compressor band
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_width * 0.15}] [expr {$die_width * 0.85}]] \
    -pin_names [pin_names {vtx_in_*}] -group -order

# Setup leaves to the east, above the fabric corridor
set_io_pin_constraint -region [format "right:%.2f-%.2f" $corridor_top $core_top] \
    -pin_names [pin_names {setup_out_*}] -group -order

# The fabric corridor runs along the south edge, from west pins to east pins
set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_margin $corridor_top] \
    -pin_names [pin_names {fabric_in_*}] -group -order
set_io_pin_constraint -region [format "right:%.2f-%.2f" $core_margin $corridor_top] \
    -pin_names [pin_names {fabric_out_*}] -group -order

# L2 on the west, above the fabric corridor
set_io_pin_constraint -region [format "left:%.2f-%.2f" $corridor_top $core_top] \
    -pin_names [pin_names {l2_*}] -group -order

# Tiler, registers, test, clocks and resets on the south edge
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$die_width * 0.55}] [expr {$die_width * 0.9}]] \
    -pin_names [pin_names {tile_*}] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$die_width * 0.1}] [expr {$die_width * 0.45}]] \
    -pin_names [pin_names {cfg_*}] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$die_width * 0.45}] [expr {$die_width * 0.55}]] \
    -pin_names [pin_names {rst_* scan_* test_mode}]

# The clock ports go first, 4 um apart in the middle of the south edge, each
# with 1 um on either side kept free of other pins. The tree's root nets carry
# a double-spacing rule, and a clock pin on the M5 track next to a reset or
# scan-enable pin left spacing markers that detailed routing never cleared
# (full-1: three M5 spacing markers at the south edge from iteration 20 on).
set m5_pitch 0.048
set m5_offset 0.012
set clock_pin_excludes {}
foreach {clock_port offset} {clk_ctrl -4.0 clk_core 0.0 clk_fabric 4.0} {
    set x [expr {$m5_offset + $m5_pitch * round(($die_width / 2.0 + $offset - $m5_offset) / $m5_pitch)}]
    place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $x 0.042] \
        -pin_size {0.024 0.084} -force_to_die_boundary
    lappend clock_pin_excludes -exclude [format "bottom:%.3f-%.3f" [expr {$x - 1.0}] [expr {$x + 1.0}]]
    puts [format "floorplan: pin %s at x %.3f um on %s" $clock_port $x $pin_layer_vertical]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks \
    {*}$clock_pin_excludes

write_db $flow_dir/floorplan.odb
puts "floorplan: wrote $flow_dir/floorplan.odb"
