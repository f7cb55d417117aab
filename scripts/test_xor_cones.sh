#!/usr/bin/env bash
# XOR cone check on bad inputs
set -uo pipefail

if [ $# -ne 5 ]; then
    echo "usage: test_xor_cones.sh FINAL_V SYNTH_V POINTS_TXT LIBERTY_DIR WORK_DIR" >&2
    exit 2
fi
final=$1
synth=$2
points=$3
liberty=$4
work=$5
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run the check and expect a FAIL verdict that holds the given text
expect_fail() {
    local label=$1 text=$2
    shift 2
    echo "test_xor_cones: $label"
    python3 "$here/xor_cones.py" "$@" "$work/$label.report" > "$work/$label.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep "^xor_cones: \(PASS\|FAIL\)" "$work/$label.log" | tail -n 1)
    if [ $status -ne 0 ] && [[ $verdict == "xor_cones: FAIL"*"$text"* ]]; then
        echo "  exit $status, ${verdict:0:240}"
        passed=$((passed + 1))
    else
        echo "test_xor_cones: MISS $label, exit $status, verdict '${verdict:0:240}', log in $work/$label.log"
        failed=$((failed + 1))
    fi
}

# Expect the line of one register in a run's log to hold the given text
expect_line() {
    local label=$1 register=$2 text=$3
    local line
    line=$(grep -F "xor_cones: $register " "$work/$label.log" | head -n 1)
    if [[ $line == *"$text"* ]]; then
        echo "  ${line:0:240}"
        passed=$((passed + 1))
    else
        echo "test_xor_cones: MISS $label, no line of $register with '$text'"
        failed=$((failed + 1))
    fi
}

# Copy the final netlist with one change in the cone of the first listed
# register, and print the register whose cone was changed. A gate change
# takes the gate nearest the D pin that has a twin with the same pins.
mutate() {
    python3 - "$here" "$final" "$liberty" "$points" "$1" "$2" <<'EOF'
import re
import sys

sys.path.insert(0, sys.argv[1])
import xor_cones

netlist_path, liberty, points, change, output = sys.argv[2:]
twins = {"XNOR2": "XOR2", "XOR2": "XNOR2", "NAND2": "NOR2", "NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2"}
netlist = xor_cones.Netlist(netlist_path)
cells, _ = xor_cones.read_liberty(liberty, {cell for cell, _, _ in netlist.instances})
netlist.link(cells)
registers = xor_cones.read_points(points)
register = registers[0]

# Go on to the first unnamed flip-flop that a listed cone reads
if change == "unnamed":
    register = next(leaf[1] for listed in registers for leaf, _ in xor_cones.walk_cone(netlist, listed)[1].values()
                    if leaf[0] == "register" and xor_cones.UNNAMED.fullmatch(leaf[1]))
root, leaves, gates = xor_cones.walk_cone(netlist, register)

if change == "leaf":
    net, (leaf, _) = next((net, entry) for net, entry in leaves.items()
                          if entry[0][0] == "register" and entry[0][1] != register)
    cell, name, _ = netlist.instances[netlist.drivers[net][1]]
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    old, new = f" {cell} {written} ", f" {cell} {written.replace(leaf[1], leaf[1] + '_moved')} "
else:
    kinds = ("XNOR2",) if change == "xnor" else tuple(twins)
    drivers = [netlist.drivers[net] for net in reversed(gates)]
    instances = [netlist.instances[driver[1]] for driver in drivers if driver[0] == "cell"]
    cell, name, _ = next(entry for entry in instances if entry[0].startswith(kinds))
    kind = next(kind for kind in kinds if cell.startswith(kind))
    old, new = f" {cell} {name} ", f" {twins[kind] + cell[len(kind):]} {name} "

with open(netlist_path) as stream:
    text = stream.read()
if text.count(old) != 1:
    sys.exit(f"test_xor_cones: '{old.strip()}' found {text.count(old)} times")
with open(output, "w") as stream:
    stream.write(text.replace(old, new))
print(f"test_xor_cones: {old.strip()} becomes {new.strip()} in the cone of {register}", file=sys.stderr)
print(register)
EOF
}

# Run one netlist mutation and expect its verdict line
mutation_case() {
    local kind=$1 name=$2 line=$3 register
    if register=$(mutate "$kind" "$work/final_$kind.v"); then
        expect_fail "$name" "$register" "$work/final_$kind.v" "$synth" "$points" "$liberty"
        expect_line "$name" "$register" "$line"
    else
        echo "test_xor_cones: MISS $name, no netlist copy"
        failed=$((failed + 1))
    fi
}

# One XNOR2 of a listed cone becomes an XOR2
mutation_case xnor xnor_to_xor "DIFFERS, functions differ"

# Another flip-flop of that cone takes another name in the final netlist
mutation_case leaf renamed_leaf "_moved (register) not in"

# One gate in the cone of an unnamed leaf flip-flop changes, so the pair fails
mutation_case unnamed unnamed_pair "unnamed pair) DIFFERS, functions differ"

# Lists that the check must refuse
: > "$work/empty_points.txt"
expect_fail empty_points "no undecided register" "$final" "$synth" "$work/empty_points.txt" "$liberty"

{ cat "$points"; echo "unproven registers u_ring_store.staging_valid[0]"; } > "$work/other_points.txt"
expect_fail other_points "not an undecided register" "$final" "$synth" "$work/other_points.txt" "$liberty"

expect_fail missing_netlist "No such file" "$work/none.v" "$synth" "$points" "$liberty"

echo "test_xor_cones: $passed passed, $failed failed"
[ $failed -eq 0 ]
