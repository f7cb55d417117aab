#!/usr/bin/env bash
# Hand-off read-back
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: handoff_readback.sh HANDOFF_DIR PLATFORM_DIR KIT_DIR" >&2
    exit 2
fi
handoff=$1
platform=$2
kit=$3
cpus=${CPUS:-0-3}
here=$(cd "$(dirname "$0")" && pwd)
logs=$handoff/work/readback
mkdir -p "$logs"
failed=0

# Run one OpenROAD read-back and judge its log. A tool that can't run fails
# the read-back like a bad view.
openroad_readback() {
    local label=$1
    shift
    local log=$logs/$label.log
    echo "readback: $label"
    if ! env "$@" READBACK_NETLIST="$handoff/floe_gso.v" \
            taskset -c "$cpus" openroad -no_init -no_splash -exit "$here/handoff_readback.tcl" > "$log" 2>&1; then
        grep "^readback: FAIL\|ERROR" "$log" | head -n 5
        echo "readback: FAIL $label, log in $log"
        failed=1
        return
    fi
    # Treat any object that a command could not find as an unmatched object
    if grep -E "\[WARNING STA-0[0-9]{3}\].*not found" "$log" > "$logs/$label.unmatched"; then
        head -n 5 "$logs/$label.unmatched"
        echo "readback: FAIL $label, $(wc -l < "$logs/$label.unmatched") objects not found, log in $log"
        failed=1
        return
    fi
    grep "^readback:" "$log"
}

# Abstract LEF on the derived technology
openroad_readback lef READBACK_VIEW=lef READBACK_FILE="$handoff/floe_gso.lef" \
    READBACK_TECH_LEF="$platform/lef/asap7_tech_m7.lef"

# Timing model of each corner, one session each
for corner in SS TT FF; do
    openroad_readback "liberty_$corner" READBACK_VIEW=liberty READBACK_FILE="$handoff/floe_gso_$corner.lib"
done

# Constraints of each mode on the netlist, with the slow cell libraries
cell_lefs=$(ls "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef "$platform"/lef/fakeram_256x128.lef \
    "$platform"/lef/fakeregfile_128x64.lef | tr '\n' ' ')
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* | tr '\n' ' ')
libraries+="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib"
for mode in func shift; do
    openroad_readback "sdc_$mode" READBACK_VIEW=sdc READBACK_FILE="$handoff/floe_gso_$mode.sdc" \
        READBACK_LIBERTY="$libraries" READBACK_TECH_LEF="$platform/lef/asap7_tech_m7.lef" \
        READBACK_LEF="$cell_lefs"
done

# GDS in KLayout, with no shape above M7
echo "readback: gds"
if taskset -c "$cpus" klayout -zz -rd gds="$handoff/floe_gso.gds" -rd derived="$platform/KLayout/asap7_m7.lyt" \
        -rd kit="$kit/KLayout/asap7.lyt" -r "$here/gds_layers.py" > "$logs/gds.log" 2>&1 \
        && grep -q "^gds_layers: PASS" "$logs/gds.log"; then
    grep "^gds_layers: \(removed\|PASS\)\|top cell" "$logs/gds.log"
else
    grep "^gds_layers: FAIL\|ERROR" "$logs/gds.log" | head -n 5
    echo "readback: FAIL gds, log in $logs/gds.log"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "readback: FAIL, logs in $logs"
    exit 1
fi
echo "readback: PASS, every view read back"
