# Hand-off read-back in OpenROAD

set view $::env(READBACK_VIEW)
set file $::env(READBACK_FILE)
set netlist $::env(READBACK_NETLIST)
set failures {}

if {![file exists $file]} {
    puts "readback: FAIL $file is missing"
    exit 1
}

# Ports of the hand-off netlist, as bus names and as bits
proc netlist_ports {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set buses {}
    set bits {}
    foreach {match direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
        lappend buses $name
        if {$range eq ""} {
            lappend bits $name
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set index $low} {$index <= $high} {incr index} {
                lappend bits "$name\[$index\]"
            }
        }
    }
    return [list [lsort $buses] [lsort $bits]]
}

# Compare two sorted name lists and record what either lacks
proc compare_names {what expected found} {
    global failures
    set missing {}
    foreach name $expected {
        if {[lsearch -sorted -exact $found $name] < 0} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $found {
        if {[lsearch -sorted -exact $expected $name] < 0} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        lappend failures "$what lacks [llength $missing] netlist ports, such as [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        lappend failures "$what has [llength $extra] pins that the netlist lacks, such as [lrange $extra 0 4]"
    }
}

lassign [netlist_ports $netlist] netlist_buses netlist_bits
puts "readback: [file tail $netlist] has [llength $netlist_buses] ports, [llength $netlist_bits] bits"
if {![llength $netlist_bits]} {
    lappend failures "no ports found in $netlist"
}

switch $view {
    lef {
        # Read the abstract on the derived technology
        read_lef -tech $::env(READBACK_TECH_LEF)
        read_lef -library $file
        set master [[ord::get_db] findMaster floe_gso]
        if {$master eq "NULL"} {
            lappend failures "[file tail $file] defines no macro floe_gso"
        } else {
            set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
            set width [expr {[$master getWidth] / double($dbu)}]
            set height [expr {[$master getHeight] / double($dbu)}]
            puts [format "readback: macro floe_gso, class %s, %.2f x %.2f um" [$master getType] $width $height]
            if {[$master getType] ne "BLOCK"} {
                lappend failures "floe_gso is of class [$master getType], not BLOCK"
            }

            # Check every signal pin against the netlist, and every pin for a shape
            set signals {}
            set supplies {}
            set empty {}
            set layers {}
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend supplies $name
                } else {
                    lappend signals $name
                }
                set shapes 0
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        incr shapes
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL"} {
                            dict incr layers [$layer getName]
                        }
                    }
                }
                if {$shapes == 0} {
                    lappend empty $name
                }
            }
            puts "readback: [llength $signals] signal pins, supplies [lsort $supplies], pin shapes by layer $layers"
            compare_names "the LEF" $netlist_bits [lsort $signals]
            if {[lsort $supplies] ne {VDD VSS}} {
                lappend failures "the LEF's supply pins are [lsort $supplies], not VDD and VSS"
            }
            if {[llength $empty]} {
                lappend failures "[llength $empty] pins have no shape, such as [lrange $empty 0 4]"
            }
            set obstructions [llength [$master getObstructions]]
            puts "readback: $obstructions obstruction shapes"
            if {$obstructions == 0} {
                lappend failures "the LEF has no obstructions"
            }
        }
    }
    liberty {
        # Read one corner's model and check its pins and arcs
        read_liberty $file
        set library [file rootname [file tail $file]]
        set cell [get_lib_cells -quiet $library/floe_gso]
        if {$cell eq ""} {
            lappend failures "[file tail $file] holds no cell floe_gso in library $library"
        } else {
            set pins [lsort [lmap pin [get_lib_pins $library/floe_gso/*] {get_name $pin}]]
            compare_names "the Liberty cell" [lsort -unique [concat $netlist_buses $netlist_bits]] $pins
            set roles {}
            foreach arc_set [$cell timing_arc_sets] {
                dict incr roles [$arc_set role]
            }
            puts "readback: cell floe_gso with [llength $pins] pins, arcs $roles"
            foreach role {setup hold {Reg Clk to Q}} {
                if {![dict exists $roles $role]} {
                    lappend failures "the model has no $role arc"
                }
            }
        }
    }
    sdc {
        # Load a mode's constraints on the netlist without fill
        read_lef -tech $::env(READBACK_TECH_LEF)
        foreach library $::env(READBACK_LEF) {
            read_lef -library $library
        }
        foreach library $::env(READBACK_LIBERTY) {
            read_liberty $library
        }
        read_verilog $netlist
        link_design floe_gso
        read_sdc $file
        set clocks [lmap clock [all_clocks] {get_name $clock}]
        puts "readback: [file tail $file] loaded on [file tail $netlist], clocks $clocks"
        if {![llength $clocks]} {
            lappend failures "[file tail $file] defines no clock"
        }
    }
    default {
        lappend failures "unknown view $view"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "readback: FAIL $failure"
    }
    exit 1
}
puts "readback: PASS $view [file tail $file]"
