# Reduced platform check

set platform $::env(PLATFORM_DIR)
set tech_lef [expr {[info exists ::env(CHECK_TECH_LEF)] ? $::env(CHECK_TECH_LEF) : "$platform/lef/asap7_tech_m7.lef"}]
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# Read the technology and every view the flow uses
puts "check: technology $tech_lef"
read_lef $tech_lef
set views {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef}
foreach view $views {
    if {[catch {read_lef $platform/lef/$view} message]} {
        fail "$view does not read: $message"
    }
}

# Count layers and vias
set removed {V7 M8 V8 M9 V9 Pad}
set tech [[ord::get_db] getTech]
set routing {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name in $removed} {
        fail "layer $name is still defined"
    }
    if {[$layer getType] eq "ROUTING"} {
        lappend routing $name
    }
}
puts "check: routing layers $routing"
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    fail "routing layers are not M1 to M7"
}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $removed} {
            fail "via [$via getName] uses $layer"
        }
    }
}
foreach rule [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer [[[$rule getViaLayerRule $index] getLayer] getName]
        if {$layer in $removed} {
            fail "via rule [$rule getName] uses $layer"
        }
    }
}

# Count the masters that arrived
set masters 0
foreach lib [[ord::get_db] getLibs] {
    incr masters [llength [$lib getMasters]]
}
puts "check: [llength [[ord::get_db] getLibs]] libraries, $masters masters"
foreach name {fakeram_256x128 fakeregfile_128x64 SDFHx1_ASAP7_75t_R TAPCELL_ASAP7_75t_R ICGx1_ASAP7_75t_R} {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        fail "master $name is missing"
    }
}

# Read the tracks and RC settings against the reduced stack
foreach script [list $platform/setRC.tcl $platform/openRoad/make_tracks.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    if {[regexp {\m(M8|M9|V7|V8|V9|Pad)\M} $text layer]} {
        fail "[file tail $script] still names $layer"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: platform is M1 to M7 only"
exit 0
