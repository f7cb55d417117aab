# Stage start

source $::env(PROJECT_DIR)/flow/scripts/settings.tcl
source $platform/liberty_suppressions.tcl

# Open the previous stage's database at the slow corner
proc open_stage {previous {sdc ""}} {
    global slow_libs flow_dir platform func_sdc dont_use
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $flow_dir/$previous.odb
    source $platform/setRC.tcl
    if {$sdc eq ""} {
        set sdc $func_sdc
    }
    read_sdc $sdc
    set_dont_use $dont_use
    puts "stage: opened $previous.odb with [file tail $sdc]"
}
