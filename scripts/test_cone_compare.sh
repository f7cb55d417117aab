#!/usr/bin/env bash
# Cone comparison on bad inputs
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: test_cone_compare.sh BASE_V SPACE_MANAGER_V WORK_DIR LIBERTY..." >&2
    exit 2
fi
base=$1
variant=$2
work=$3
shift 3
liberty=("$@")
here=$(cd "$(dirname "$0")" && pwd)
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run the comparison and expect its exit status, and a verdict of PASS or
# FAIL to match it that holds the text
expect() {
    local label=$1 status=$2 text=$3 word=FAIL
    shift 3
    [ "$status" -eq 0 ] && word=PASS
    echo "test_cone_compare: $label, expecting exit $status and $word with '$text'"
    python3 "$here/cone_compare.py" "$@" "${liberty[@]}" > "$work/$label.log" 2>&1
    local actual=$?
    local verdict
    verdict=$(grep "^cone_compare: \(PASS\|FAIL\|REPORT\)" "$work/$label.log" | tail -n 1)
    if [ $actual -eq "$status" ] && [[ $verdict == "cone_compare: $word "*"$text"* ]]; then
        echo "  met, exit $actual: ${verdict:0:220}"
        passed=$((passed + 1))
    else
        echo "test_cone_compare: MISS $label, exit $actual, verdict '${verdict:0:220}', log in $work/$label.log"
        failed=$((failed + 1))
    fi
}

# Copy the base with one line changed by a sed command, at the first line
# that matches the pattern
edit_copy() {
    local pattern=$1 command=$2 output=$3 line
    line=$(grep -n -m 1 -e "$pattern" "$base" | cut -d: -f1)
    if [ -z "$line" ]; then
        echo "test_cone_compare: no line of $base matches '$pattern'"
        return 1
    fi
    sed "${line}${command}" "$base" > "$output"
    echo "test_cone_compare: line $line of the base becomes: $(sed -n "${line}p" "$output")"
}

# The base against itself
expect base_itself 0 "no endpoint outside the changed units (none) differs" "$base" "$base"

# The space manager variant, allowed to differ in the register block only
expect space_manager_not_allowed 1 "u_space_manager" --changed u_reg_block "$base" "$variant"

# The same variant cut at the kept units' edges: it passes with the top
# level allowed, where the space manager is mapped, and fails without it
expect space_manager_unit_cones 0 "(top)" --unit-cones --changed top "$base" "$variant"
expect space_manager_unit_cones_not_allowed 1 "top" --unit-cones --changed u_reg_block "$base" "$variant"

# One NAND2 of the delta coder turned NOR2, with the register block allowed,
# in whole cones and in unit cones with the top level allowed as well
if edit_copy '^  NAND2x1_ASAP7_75t_[A-Z]* \\u_delta_coder\.' 's/NAND2x1_/NOR2x1_/' "$work/nand_to_nor.v"; then
    expect nand_to_nor 1 "u_delta_coder" --changed u_reg_block "$base" "$work/nand_to_nor.v"
    expect nand_to_nor_unit_cones 1 "u_delta_coder" --unit-cones --changed u_reg_block --changed top \
        "$base" "$work/nand_to_nor.v"
else
    failed=$((failed + 2))
fi

# One flip-flop of the tile scanner renamed
if edit_copy '^  DFFHQN[A-Za-z0-9_]* \\u_tile_scanner\.' 's/^\(  [^ ]* \\[^ ]*\) /\1_renamed /' \
    "$work/renamed_register.v"; then
    expect renamed_register 1 "u_tile_scanner" --changed u_reg_block "$base" "$work/renamed_register.v"
else
    failed=$((failed + 1))
fi

# A line that no mapped netlist holds
awk '!done && /^  wire / { print "  always @(posedge clk_core) begin end"; done = 1 } { print }' "$base" \
    > "$work/unparsed_line.v"
expect unparsed_line 2 "cannot read" "$base" "$work/unparsed_line.v"

# A netlist that is not there
expect missing_file 2 "cannot read" "$base" "$work/none.v"

echo "test_cone_compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
