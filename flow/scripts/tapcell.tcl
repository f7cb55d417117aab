# Tap cells

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
open_stage scan

# Cut the rows around the macros and place taps, which also end every row
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Count the taps and the rows left too short for one
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps
    }
}
puts "tapcell: $taps taps in [llength [[ord::get_db_block] getRows]] rows"

write_db $flow_dir/tapcell.odb
puts "tapcell: wrote $flow_dir/tapcell.odb"
