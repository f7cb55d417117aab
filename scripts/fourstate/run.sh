#!/usr/bin/env bash
# Four-state reset check of floe_gso with Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_DIR:-$root/build/fourstate}
mkdir -p "$out"
cd "$root"

# Find the clock gate cell model in the kit
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FOURSTATE FAIL: FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FOURSTATE FAIL: $cells is missing"
  exit 1
fi

# Take the RTL list from design.json, from RTL_DIR when that is set
rtl_dir=${RTL_DIR:-$root/rtl}
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s|^rtl/|$rtl_dir/|")
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "FOURSTATE FAIL: design.json lists no RTL files"
  exit 1
fi
echo "fourstate: ${#rtl[@]} RTL files from $rtl_dir, macro models from tb/macros, cells from $cells"

# Compile, keeping the kit model's specify notes out of the way
if ! iverilog -g2012 -s floe_gso_fourstate_tb -o "$out/fourstate.vvp" \
    scripts/fourstate/floe_gso_fourstate_tb.v "${rtl[@]}" tb/macros/*.v "$cells" scripts/fourstate/tie_cells.v \
    2> "$out/compile.log"; then
  grep -v 'sorry: ifnone' "$out/compile.log" || true
  echo "FOURSTATE FAIL: compile"
  exit 1
fi
grep -v 'sorry: ifnone' "$out/compile.log" || true

# Simulate and judge by the verdict line
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
if grep -q '^FOURSTATE PASS' "$out/fourstate.log" && ! grep -q '^FOURSTATE FAIL' "$out/fourstate.log"; then
  exit 0
fi
echo "FOURSTATE FAIL: see $out/fourstate.log"
exit 1
