# Power grid

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage tapcell

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid: rails on M1 and M2, straps on M5 to M7
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch -offset 0.3 \
    -spacing [expr {$strap_pitch / 2 - $m5_width}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset 0.5 \
    -spacing [expr {$strap_pitch / 2 - $m6_width}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts as the DRC deck wants, 45 nm apart, not the LEF's 34 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Drop M5 straps onto the macros' M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset 0.5 \
    -spacing [expr {$macro_m5_pitch / 2 - $m5_width}] -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that each rail is one connected grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Report the share of M6 and M7 tracks that each rail holds. A track is held
# when a minimum-width wire on it would break the spacing to a strap.
proc track_share {layer_name net_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set half_wire [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing [expr {[$layer getWidth] + 1}]]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set core [$block getCoreArea]
    set span [expr {$vertical ? [$core dx] : [$core dy]}]
    set held 0.0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} {
                continue
            }
            set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
            set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
            set tracks [expr {($width + 2 * $spacing + 2 * $half_wire) / double($pitch)}]
            set other_span [expr {$vertical ? [$core dy] : [$core dx]}]
            set held [expr {$held + $tracks * min(1.0, $length / double($other_span))}]
        }
    }
    return [expr {100.0 * $held / ($span / double($pitch))}]
}
set report [open $flow_dir/track_share.txt w]
foreach layer {M6 M7} {
    foreach net {VDD VSS} {
        set line [format "%s %s %.1f%%" $layer $net [track_share $layer $net]]
        puts "pdn: tracks held $line"
        puts $report $line
    }
}
close $report

# Write the bump feed points for the sign-off configuration. A pad lands on
# every M7 strap of its rail that runs under it, over the pad's length, so
# each strap gets points spread evenly over that length.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sources [open $flow_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    lassign $bump_origin_vdd origin_x origin_y
    if {$net eq "VSS"} {
        set origin_x [expr {$origin_x + [lindex $bump_offset_vss 0]}]
        set origin_y [expr {$origin_y + [lindex $bump_offset_vss 1]}]
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    set points {}
    set bumps 0
    for {set x [expr {fmod($origin_x, $bump_pitch) - $bump_pitch}]} {$x < $die_width + $bump_pitch} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {fmod($origin_y, $bump_pitch) - $bump_pitch}]} {$y < $die_height + $bump_pitch} {set y [expr {$y + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap strap_x strap_bottom strap_top
                if {abs($strap_x - $x) > $bump_pad / 2} {
                    continue
                }
                for {set point 0} {$point < $pad_points} {incr point} {
                    set point_y [expr {$y - $bump_pad / 2 + $bump_pad * $point / ($pad_points - 1)}]
                    if {$point_y - $m7_width / 2 >= $strap_bottom && $point_y + $m7_width / 2 <= $strap_top} {
                        lappend points [format {["M7", %.3f, %.3f]} $strap_x $point_y]
                        set fed 1
                    }
                }
            }
            incr bumps $fed
        }
    }
    if {![llength $points]} {
        error "pdn: no bump of $net lies over one of its M7 straps"
    }
    puts "pdn: $net fed by $bumps bumps at [llength $points] points"
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $flow_dir/pdn.odb
puts "pdn: wrote $flow_dir/pdn.odb"
