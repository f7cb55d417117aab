# SLVT share of a netlist

# Take the netlist and the limit in percent
lassign $argv netlist limit
if {$netlist eq "" || ![string is double -strict $limit]} {
    puts "check_vt: FAIL usage: tclsh check_vt.tcl NETLIST LIMIT_PERCENT"
    exit 2
}
if {![file readable $netlist]} {
    puts "check_vt: FAIL $netlist is missing"
    exit 1
}
puts "check_vt: reading $netlist"
set channel [open $netlist r]
set text [read $channel]
close $channel

# Sort every instance by its cell. Taps, fill and decap are physical only
# and stay out of the share, as they do in sign-off's cell count.
array set count {L 0 R 0 SL 0 physical 0}
set others {}
foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $text] {
    if {$cell in {module wire reg input output inout assign}} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $cell]} {
        incr count(physical)
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
        incr count($flavour)
    } else {
        dict incr others $cell
    }
}
dict for {cell number} $others {
    puts "check_vt: $number instances of $cell, not counted"
}

# Judge the share
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
    puts "check_vt: FAIL no ASAP7 cells found"
    exit 1
}
set unknown [lsearch -all -inline -glob [dict keys $others] *ASAP7*]
if {[llength $unknown]} {
    puts "check_vt: FAIL cells of no known flavour: [lrange $unknown 0 9]"
    exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), %d physical only" \
    $total $count(L) $count(R) $count(SL) $share $count(physical)]
if {$share > $limit} {
    puts [format "check_vt: FAIL SLVT share %.1f%% is above %s%%" $share $limit]
    exit 1
}
puts "check_vt: PASS, SLVT share within $limit%"
