# SLVT share of a netlist

# Take the netlist and the limit in percent
lassign $argv netlist limit
if {$netlist eq "" || $limit eq ""} {
    puts stderr "usage: tclsh check_vt.tcl NETLIST LIMIT_PERCENT"
    exit 2
}
puts "check_vt: reading $netlist"
set channel [open $netlist r]
set text [read $channel]
close $channel

# Count standard cells by flavour
array set count {L 0 R 0 SL 0}
foreach {match flavour} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(SL|L|R)\s} $text] {
    incr count($flavour)
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
    puts "check_vt: FAIL no ASAP7 cells found"
    exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total $count(L) $count(R) $count(SL) $share]
if {$share > $limit} {
    puts [format "check_vt: FAIL SLVT share %.1f%% is above %s%%" $share $limit]
    exit 1
}
puts "check_vt: SLVT share within $limit%"
