# Buffer trees for the test controls

# Left to repair_design, the thousands of scan enable pins get one chain of
# buffers across the die, and a fanout limit for the whole design strings
# weak buffers into every wide net. These trees split the sinks by location
# instead, level by level.
proc split_sinks {sinks limit vertical} {
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$vertical ? 2 : 1}] $sinks]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit [expr {!$vertical}]] \
        [split_sinks [lrange $sorted $cut end] $limit [expr {!$vertical}]]]
}

proc build_fanout_tree {port} {
    global fanout_limit fanout_buffer
    set net [[[ord::get_db_block] findBTerm $port] getNet]

    # Take out the buffers that placement strung on the net
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers [$inst getName]
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    # Name each buffer, since remove_buffers with no names strips them all
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "fanout_tree: $port had [llength $buffers] buffers"

    set level 0
    while 1 {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list [$iterm getInst] $x $y [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $sinks] <= $fanout_limit} {
            break
        }
        incr level
        set count 0
        foreach group [split_sinks $sinks $fanout_limit 0] {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink inst x y pin
                lappend pins [get_pins "[$inst getName]/$pin"]
                incr sum_x $x
                incr sum_y $y
            }
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
            insert_buffer -buffer_cell $fanout_buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
                -buffer_name ${port}_tree_${level}_$count -net_name ${port}_tree_${level}_$count
            incr count
        }
        puts "fanout_tree: $port tree level $level, $count buffers"
    }
}
