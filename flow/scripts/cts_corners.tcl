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

    set_propagated_clock [all_clocks]
    if {$mode eq "func" && ![info exists ::env(SIGNOFF_MODE)]} {
        bound_reset_ports
    }
    puts "stage: read $mode.sdc with the tree built, port hold margin $port_hold_margin ps"
}

# Bound the reset ports once the tree is built, in the functional mode of the
# flow. A reset port reaches its synchronizer's first stage and, with test_mode
# left free in the flow, every endpoint behind reset_sync's test-mode bypass.
# Sign-off holds test_mode at 0 in this mode and bounds the first path to one
# core period from the port, ignoring clock latency, as constraints/func.sdc
# does under SIGNOFF_MODE. The flow gives it the same bound: the late arrival
# starts from a virtual clock without latency, while the early arrival keeps
# the registers' mean clock arrival so that the first stages get hold repair.
# A session that read the constraints before the tree holds the ports' late
# arrival from their own clock, which goes first.
# The bypass paths belong to shift mode, whose period is 5 ns, and take 2.5 ns.
# An endpoint is a bypass endpoint when test_mode reaches it too, since the
# bypass is test_mode's multiplexer; the others must be exactly one first
# stage a port.
proc bound_reset_ports {} {
    set period [format %.1f [get_property [get_clocks clk_core] period]]
    create_clock -name reset_launch -period $period
    set test_reach {}
    foreach pin [get_fanout -from [get_ports test_mode] -endpoints_only -flat] {
        dict set test_reach [get_full_name $pin] 1
    }
    set ::reset_first_stages {}
    set bypass {}
    foreach {port clock} {rst_core_n clk_core rst_ctrl_n clk_ctrl rst_fabric_n clk_fabric rst_l2_n clk_core} {
        unset_input_delay -max -clock $clock [get_ports $port]
        set_input_delay -min 0 {*}[at_mean_arrival $clock] [get_ports $port]
        set_input_delay -max 0 -clock reset_launch -add_delay [get_ports $port]
        set first {}
        foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {![dict exists $test_reach $name]} {
                lappend first $pin
            } elseif {[get_ports -quiet $name] eq ""} {
                lappend bypass $pin
            }
        }
        if {[llength $first] != 1 || ![string match {u_*_reset.first_stage*/D} [get_full_name [lindex $first 0]]]} {
            error "bound_reset_ports: $port reaches [llength $first] endpoints outside test_mode's reach\
                ([lmap pin [lrange $first 0 4] {get_full_name $pin}]), not one synchronizer first stage"
        }
        set_max_delay $period -ignore_clock_latency -from [get_ports $port] -to $first
        dict set ::reset_first_stages $port [get_full_name [lindex $first 0]]
    }
    set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n rst_fabric_n rst_l2_n}] -to $bypass
    puts "stage: reset ports bound to $period ps into their first stages ([dict values $::reset_first_stages])\
        and to 2500 ps into [llength $bypass] bypass endpoints"
}

# Report the setup path of each reset port into its first stage, with the
# bound that it gets
proc report_reset_bounds {label} {
    if {![info exists ::reset_first_stages]} {
        error "report_reset_bounds: the reset ports are not bound in this session"
    }
    dict for {port pin} $::reset_first_stages {
        puts "$label: $port into [get_property [get_pins $pin] full_name]"
        report_checks -path_delay max -from [get_ports $port] -to [get_pins $pin] -group_path_count 1 \
            -fields {slew cap} -digits 1
    }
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
