# Scan flop replacement

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Swap every plain flop for the scan flop of the same drive and flavour. The
# scan input loops back to the flop's own output until the chains are
# stitched after placement.
set replaced 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set loop [dict get $nets QN]
    if {$loop eq "NULL"} {
        set loop [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $loop
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr replaced
}
puts "scan: replaced $replaced flops by SDFH"

# Refuse any register that the chains cannot reach
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "scan: [llength $left] registers have no scan twin: [lrange $left 0 9]"
}

write_db $flow_dir/scan.odb
puts "scan: wrote $flow_dir/scan.odb"
