# Corners for the stages after placement

source $::env(PROJECT_DIR)/flow/scripts/settings.tcl
source $platform/liberty_suppressions.tcl

# Cell libraries of one corner (SS, TT or FF), macros last. The kit holds a
# second, later SIMPLE library at FF only, whose arcs differ from the other
# corners' release, so the oldest release of each family is taken.
proc corner_libs {corner} {
    global platform flavours macro_libs
    set libs {}
    foreach flavour $flavours {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set releases [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]
            lappend libs [lindex $releases 0]
        }
    }
    return [concat $libs $macro_libs]
}

# Open a database with the corners named. The SRAM views are typical only, so
# every corner reads the same ones, and the SDC derates them.
#
# Wires are estimated from run full-2's extraction of its worst 400 setup
# paths. The platform's 32 ohm/um for signals was 1.44 times short there,
# because those nets route mostly on M2 and M3 with a via stack at every
# load: 50 ohm/um per Steiner um, with the capacitance as the platform's.
# Clock wires take M5's 19 ohm/um, which the extracted clock arrivals
# matched, at 0.152 fF/um in place of the platform's average.
proc open_corners {database corners} {
    global platform dont_use
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    source $platform/setRC.tcl
    set_wire_rc -signal -resistance 5.0E-02 -capacitance 1.733E-01
    set_wire_rc -clock -resistance 1.93E-02 -capacitance 1.52E-01
    set_dont_use $dont_use
    puts "stage: opened [file tail $database] at $corners"
}

# Read a mode's constraints once the tree is built, so that port budgets
# count from the registers' mean clock arrival
#
# A repair stage passes a port hold margin, which lowers every minimum port
# delay by that much. A port's budget counts from the register nearest the
# mean arrival, and in run full-3 that reference and the capturing registers
# moved apart by 17 ps from the global-route estimate to extraction, so two
# scan input paths repaired with 8 ps to spare missed hold by 8.5 ps.
proc read_mode_sdc {mode {port_hold_margin 0}} {
    global project
    set ::clock_tree_built 1
    set commands {}
    if {$port_hold_margin != 0} {
        set commands {set_input_delay set_output_delay}
    }
    foreach command $commands {
        rename ::$command ::flow_$command
        proc ::$command {args} [format {
            set at [lsearch -exact $args -min]
            if {$at >= 0 && [string is double -strict [lindex $args $at+1]]} {
                lset args $at+1 [expr {[lindex $args $at+1] - %s}]
            }
            uplevel 1 [list ::flow_%s {*}$args]
        } $port_hold_margin $command]
    }
    set failed [catch {read_sdc $project/constraints/$mode.sdc} message]
    foreach command $commands {
        rename ::$command {}
        rename ::flow_$command ::$command
    }
    if {$failed} {
        error $message
    }

    # Bound the reset ports by the shift budget. Sign-off holds test_mode at
    # 0 in this mode, so a reset port's only functional path ends at its
    # synchronizer's first stage; the paths through the test-mode bypass of
    # reset_sync belong to shift mode, whose period is 5 ns.
    if {$mode eq "func" && ![info exists ::env(SIGNOFF_MODE)]} {
        set_max_delay 2500 -from [get_ports {rst_core_n rst_ctrl_n rst_fabric_n rst_l2_n}]
    }
    set_propagated_clock [all_clocks]
    puts "stage: read $mode.sdc with the tree built, port hold margin $port_hold_margin ps"
}

# Print setup and hold at every corner of the session
proc report_corner_slack {label} {
    foreach scene [sta::scenes] {
        set line "$label $scene:"
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            append line [format " %s WNS %.1f TNS %.1f ps," $check $worst $total]
        }
        puts [string trimright $line ,]
    }
}
