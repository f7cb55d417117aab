#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: scan_shift.sh NETLIST CHAINS WORK_DIR
# Shifts random bits through every chain of a netlist in Icarus and compares
# each scan output with its input, delayed and inverted by the chain's flops.
# Cells are modelled from the SS Liberty; the clock gates, which Yosys leaves
# out of a Liberty read, get a latch-based model here.
set -euo pipefail

netlist=$1
chains=$2
work=$3
project=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp
mkdir -p "$work"

fail() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

for file in "$netlist" "$chains"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Model the cells from Liberty
echo "scan_shift: cell models from the SS Liberty"
libraries=()
for flavour in LVT RVT SLVT; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        library=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib* | sort | head -n 1)
        libraries+=("read_liberty -ignore_miss_func -ignore_miss_dir $library;")
    done
done
TERM=${TERM:-xterm} yosys -q -l "$work/models.log" -p "${libraries[*]} write_verilog -noattr $work/cells.v" > /dev/null

# Model every clock gate the netlist uses
cell_types=$(awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $3 ~ /^\(/ {print $1}' "$netlist" | sort -u)
: > "$work/extra_cells.v"
for cell in $cell_types; do
    case $cell in
        module|input|output|wire|assign) continue ;;
    esac
    grep -q "^module $cell(" "$work/cells.v" && continue
    grep -qE "^module $cell\b" "$project"/tb/macros/*.v && continue
    case $cell in
        ICG*)
            cat >> "$work/extra_cells.v" <<MODEL
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
            ;;
        TAPCELL*|FILLER*|DECAP*)
            echo "module $cell; endmodule" >> "$work/extra_cells.v"
            ;;
        *)
            fail "no model for cell $cell"
            ;;
    esac
done
echo "scan_shift: $(grep -c '^module' "$work/extra_cells.v") cells modelled by hand"

# Take the chain lengths from the stitching record
: > "$work/lengths.hex"
count=0
chained=0
while read -r chain domain flops first last; do
    [[ $chain == \#* ]] && continue
    if [ "$chain" != "$count" ] || ! [[ $flops =~ ^[0-9]+$ ]] || [ -z "$last" ]; then
        fail "unparsed line in $chains: $chain $domain $flops $first $last"
    fi
    printf '%x\n' "$flops" >> "$work/lengths.hex"
    count=$((count + 1))
    chained=$((chained + flops))
done < "$chains"
[ "$count" -eq 16 ] || fail "$chains records $count chains, not 16"

# Count the scan flops that no chain holds. Only the synchronizers' first
# stages may stay out, since a chain must not end on one, and the spare
# flip-flops (spare_*), which the plan keeps out of scan (doc/plan.rst, Spare
# cells and revision ties).
scan_flops=$(grep -cE '^\s*SDF\w+_ASAP7_75t_\w+\s' "$netlist" || true)
first_stages=$(grep -cE '^\s*SDF\w+_ASAP7_75t_\w+\s+\S*first_stage\S*\s' "$netlist" || true)
spare_flops=$(grep -cE '^\s*SDF\w+_ASAP7_75t_\w+\s+spare_\S*\s' "$netlist" || true)
echo "scan_shift: $scan_flops scan flops, $chained in chains, $first_stages synchronizer first stages, $spare_flops spare flops"
[ $((scan_flops - chained)) -eq $((first_stages + spare_flops)) ] || \
    fail "$((scan_flops - chained)) scan flops lie in no chain, against $first_stages synchronizer first stages and $spare_flops spare flops"

# Build and run
echo "scan_shift: compiling $netlist"
rm -f "$work/scan_shift.vvp"
iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$project/scripts/scan_shift_tb.v" "$work/cells.v" "$work/extra_cells.v" \
    "$project"/tb/macros/*.v "$netlist" 2>&1 | grep -v "warning: Some design elements have no explicit" \
    | grep -v "timescale" | head -n 20 || true
[ -f "$work/scan_shift.vvp" ] || fail "compiling $netlist failed"
echo "scan_shift: simulating"
vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.hex" | tee "$work/scan_shift.log"

# Judge by the verdict line, which vvp's own end message follows
if ! grep -q "^SCAN SHIFT PASS$" "$work/scan_shift.log" || grep -q "^SCAN SHIFT FAIL" "$work/scan_shift.log"; then
    fail "no pass verdict in $work/scan_shift.log"
fi
