# ASAP7 without M8 and M9

# Take the kit and the output folder
lassign $argv kit out
if {$kit eq "" || $out eq ""} {
    puts stderr "usage: tclsh derive.tcl KIT_DIR OUT_DIR"
    exit 2
}
set kit [file normalize $kit]
set out [file normalize $out]

# Everything above M7 goes: the upper routing layers, their cuts, the pad layer
# and every via or via rule that touches one of them.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set top_layer M7

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "derive: wrote [file tail $path]"
}

proc substitute {text pattern replacement what} {
    set count [regsub -all -line -- $pattern $text $replacement text]
    if {$count == 0} {
        puts stderr "derive: no match for $what, the kit has changed"
        exit 1
    }
    return $text
}

proc names_removed_layer {lines} {
    global removed_layers
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name] && $name in $removed_layers} {
            return 1
        }
    }
    return 0
}

puts "derive: kit $kit"
puts "derive: into $out"
file delete -force $out
file mkdir $out/lef $out/openRoad $out/KLayout

# Technology LEF
set tech_name asap7_tech_1x_201209.lef
set tech_lines [split [read_file $kit/lef/$tech_name] "\n"]
set kept {}
set block {}
set block_name ""
set dropped {}
foreach line $tech_lines {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block_name $name
            set block_kind $kind
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*\$" $line]} {
        set remove [expr {$block_kind eq "LAYER" ? ($block_name in $removed_layers) : [names_removed_layer $block]}]
        if {$remove} {
            lappend dropped "$block_kind $block_name"
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    puts stderr "derive: $tech_name ends inside $block_name"
    exit 1
}
puts "derive: removed [join $dropped {, }]"
set tech_text [join $kept "\n"]
regsub -all {\n{3,}} $tech_text "\n\n" tech_text
write_file $out/lef/asap7_tech_m7.lef $tech_text

# Link the cell and macro views
foreach path [glob $kit/lef/*.lef] {
    if {[file tail $path] ne $tech_name} {
        file link -symbolic $out/lef/[file tail $path] $path
    }
}
foreach name {lib gds yoSys drc liberty_suppressions.tcl} {
    file link -symbolic $out/$name $kit/$name
}

# Parasitic estimates
set rc [read_file $kit/setRC.tcl]
foreach layer $removed_layers {
    regsub -all -line "^set_layer_rc -(layer|via) $layer .*\n" $rc "" rc
}
write_file $out/setRC.tcl $rc

# Routing tracks
set tracks [read_file $kit/openRoad/make_tracks.tcl]
foreach layer $removed_layers {
    regsub -all -line "^make_tracks $layer .*\n" $tracks "" tracks
}
write_file $out/openRoad/make_tracks.tcl $tracks
file link -symbolic $out/openRoad/tapcell.tcl $kit/openRoad/tapcell.tcl
write_file $out/fastroute.tcl [read_file $kit/fastroute.tcl]

# Flow configuration
set config [read_file $kit/config.mk]
set config [substitute $config {^export TECH_LEF\s*=.*$} \
    "export TECH_LEF                = \$(PLATFORM_DIR)/lef/asap7_tech_m7.lef" "TECH_LEF"]
set config [substitute $config {^export MAX_ROUTING_LAYER\s*\?=.*$} \
    "export MAX_ROUTING_LAYER       = $top_layer" "MAX_ROUTING_LAYER"]
set config [substitute $config {^export KLAYOUT_TECH_FILE\s*=.*$} \
    "export KLAYOUT_TECH_FILE       = \$(PLATFORM_DIR)/KLayout/asap7_m7.lyt" "KLAYOUT_TECH_FILE"]
set config [substitute $config {^export RCX_RULES\s*=.*$} \
    "export RCX_RULES               =" "RCX_RULES"]
write_file $out/config.mk "# ASAP7 without M8 and M9, derived from $kit/config.mk\n\n$config"

# KLayout technology, with LEF paths counted from the DEF's folder
set cell_lefs {}
foreach name {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
        asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
    lappend cell_lefs "../platform/lef/$name"
}
set lyt [read_file $kit/KLayout/asap7.lyt]
set lyt [substitute $lyt {<base-path>.*</base-path>} "<base-path/>" "base-path"]
set lyt [substitute $lyt {<original-base-path>.*</original-base-path>} "<original-base-path/>" "original-base-path"]
set lyt [substitute $lyt {<layer-properties_file>.*</layer-properties_file>} \
    "<layer-properties_file>asap7_m7.lyp</layer-properties_file>" "layer-properties_file"]
set lef_entries "<lef-files>../platform/lef/asap7_tech_m7.lef</lef-files>"
foreach path $cell_lefs {
    append lef_entries "\n   <lef-files>$path</lef-files>"
}
set lyt [substitute $lyt {<lef-files>.*</lef-files>} $lef_entries "lef-files"]
foreach layer $removed_layers {
    regsub -all "'${layer}(\\.\[A-Z\]+)? : \[0-9/\]+';?" $lyt "" lyt
    regsub -all -line "^\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>\n" $lyt "" lyt
    regsub -all -line "^\\s*<symbols>$layer=\[^<\]*</symbols>\n" $lyt "" lyt
}
regsub -all {;\)} $lyt ")" lyt
write_file $out/KLayout/asap7_m7.lyt $lyt

set lyp [read_file $kit/KLayout/asap7.lyp]
set removed_numbers {75 80 85 90 95}
set kept_blocks 0
set dropped_blocks 0
set result ""
set position 0
while {[regexp -start $position -indices {<properties>.*?</properties>\n?} $lyp range]} {
    lassign $range first last
    append result [string range $lyp $position [expr {$first - 1}]]
    set block [string range $lyp $first $last]
    if {[regexp {<source>(\d+)/} $block -> number] && $number in $removed_numbers} {
        incr dropped_blocks
    } else {
        append result $block
        incr kept_blocks
    }
    set position [expr {$last + 1}]
}
append result [string range $lyp $position end]
puts "derive: layer properties kept $kept_blocks, dropped $dropped_blocks"
write_file $out/KLayout/asap7_m7.lyp $result

puts "derive: done"
