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

echo "synth: READ_LANES=$READ_LANES, $NUM_CORES threads"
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

cp "$results/1_2_yosys.v" "$netlist"
cp "$work/reports/asap7/floe_gso/$variant/synth_stat.txt" "$(dirname "$netlist")/synth_stat.txt"
echo "synth: wrote $netlist"
