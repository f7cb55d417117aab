#!/usr/bin/env bash
# Synthesis with OpenROAD-flow-scripts
set -euo pipefail

# Take the work folder and the netlist to write
work=$1
netlist=$2
variant=lanes${READ_LANES}
results=$work/results/asap7/floe_gso/$variant

# Start clean, since the stamp has already decided that the inputs changed
rm -rf "$work"
mkdir -p "$work" "$(dirname "$netlist")"

# Map the whole design at once where SYNTH_KEEP_UNITS is 0, for comparison
# with the kept units: the same RTL without its keep_hierarchy attributes
if [ "${SYNTH_KEEP_UNITS:-1}" = 0 ]; then
    mkdir -p "$work/rtl"
    for file in "$RTL_DIR"/*.v; do
        grep -v '^(\* keep_hierarchy \*)$' "$file" > "$work/rtl/$(basename "$file")"
    done
    export RTL_DIR=$work/rtl
fi

echo "synth: READ_LANES=$READ_LANES, SYNTH_KEEP_UNITS=${SYNTH_KEEP_UNITS:-1}, $NUM_CORES threads"
export TMPDIR=/tmp
export TERM=${TERM:-xterm}
[ "$TERM" = dumb ] && export TERM=xterm
make -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PROJECT_DIR/flow/config.mk" \
    WORK_HOME="$work" \
    FLOW_VARIANT="$variant" \
    PLATFORM_DIR="$PLATFORM_DIR" \
    NUM_CORES="$NUM_CORES" \
    DONT_USE_CELLS="$DONT_USE_CELLS" \
    "$results/1_2_yosys.v"

# The units stand as modules of their own in the mapped netlist. Flatten it
# without changing a gate, so that every later stage and sign-off read one
# flat module whose names are the module path joined by dots, as a flat
# synthesis names them.
libs=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib* \
    "$PLATFORM_DIR"/lib/NLDM/{fakeram_256x128,fakeregfile_128x64}.lib)
{
    for lib in $libs; do echo "read_liberty -lib $lib"; done
    echo "read_verilog $results/1_2_yosys.v"
    echo "hierarchy -check -top floe_gso"
    echo "tee -o $work/hierarchy.txt stat"
    echo "setattr -mod -unset keep_hierarchy"
    echo "flatten"
    echo "hierarchy -top floe_gso"
    echo "write_verilog -noattr -noexpr -nohex -nodec $netlist"
} > "$work/flatten.ys"
yosys -q -s "$work/flatten.ys" > "$work/flatten.log" 2>&1 || { tail -n 20 "$work/flatten.log"; exit 1; }
modules=$(grep -c "^module " "$netlist")
[ "$modules" = 1 ] || { echo "synth: $netlist holds $modules modules after flattening"; exit 1; }
cp "$work/reports/asap7/floe_gso/$variant/synth_stat.txt" "$(dirname "$netlist")/synth_stat.txt"
echo "synth: wrote $netlist"
