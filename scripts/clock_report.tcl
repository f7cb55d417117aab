# Clock insertion delay and skew

# Rising-edge arrivals of each clock at a pin and scene, as a dict of clock
# to {early late} in seconds
proc clock_arrivals {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_scene clock]
                    && $path_scene eq $scene} {
                dict set arrivals $clock $side [$path arrival]
            }
        }
        $paths finish
    }
    return $arrivals
}

# Insertion delay of every clock sink at one scene, from the clock's port, as
# a dict of clock to a list of {pin delay_ps is_macro}. A sink's delay is the
# mean of its early and late delay.
proc clock_sink_latencies {scene} {
    sta::worst_slack_cmd max
    set roots {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} {
            continue
        }
        set name [get_name $clock]
        set port [lindex [get_property $clock sources] 0]
        dict set roots $name [dict get [clock_arrivals $port $scene] $name]
    }
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        dict for {clock sides} [clock_arrivals $pin $scene] {
            if {![dict exists $roots $clock] || [dict size $sides] < 2} {
                continue
            }
            set delay 0.0
            foreach side {min max} {
                set delay [expr {$delay + [dict get $sides $side] - [dict get $roots $clock $side]}]
            }
            set delay [sta::time_sta_ui [expr {$delay / 2.0}]]
            dict lappend found $clock [list [get_full_name $pin] $delay $is_macro]
        }
    }
    return $found
}

# Summarize each clock's register sinks at every scene; macros are listed apart
proc report_clock_figures {{channel stdout}} {
    set figures {}
    foreach scene [sta::scenes] {
        dict for {clock sinks} [clock_sink_latencies $scene] {
            foreach kind {registers macros} {
                set values {}
                foreach sink $sinks {
                    if {[lindex $sink 2] == ($kind eq "macros")} {
                        lappend values [lindex $sink 1]
                    }
                }
                if {![llength $values]} {
                    continue
                }
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts $channel [format "clock %-10s %-2s %-9s %6d sinks, insertion delay min %6.1f mean %6.1f max %6.1f ps, skew %6.1f ps" \
                    $clock $scene $kind [llength $values] $low $mean $high [expr {$high - $low}]]
                dict set figures $clock $scene $kind [list $low $mean $high]
            }
        }
    }
    return $figures
}
