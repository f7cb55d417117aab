#!/usr/bin/env bash
# Floorplan check against pending rows: a row no better than the measured
# utilization keeps the item open, a row with a better figure or with no
# figure fails the check, and with no row the miss fails
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: test_check_floorplan.sh DATABASE WORK_DIR" >&2
    exit 2
fi
database=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-1}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run the check on the database with a file of pending rows
run_check() {
    local label=$1
    env CHECK_DB="$database" PENDING_FILE="$work/$label.pending" \
        openroad -no_init -no_splash -threads "$threads" -exit "$here/check_floorplan.tcl" > "$work/$label.log" 2>&1
}

# Write the rows of a case, run the check and compare its status and the
# utilization line with the expectation
expect() {
    local label=$1 outcome=$2 pattern=$3 rows=$4
    printf '%s' "$rows" > "$work/$label.pending"
    echo "test_check_floorplan: $label, expecting $outcome with '$pattern'"
    run_check "$label"
    local status=$?
    local line
    line=$(grep "^check_floorplan: \(ok\|OPEN\|FAIL\) utilization" "$work/$label.log" | tail -n 1)
    local met=0
    if [ "$outcome" = pass ] && [ $status -eq 0 ] && [[ $line =~ $pattern ]]; then
        met=1
    elif [ "$outcome" = fail ] && [ $status -ne 0 ] && [[ $line =~ $pattern ]]; then
        met=1
    fi
    if [ $met -eq 1 ]; then
        echo "  met: exit $status, $line"
        passed=$((passed + 1))
    else
        echo "test_check_floorplan: MISS $label, exit $status, line '$line', log in $work/$label.log"
        failed=$((failed + 1))
    fi
}

# Measure the design first, with no rows
printf '' > "$work/measure.pending"
run_check measure
measured=$(sed -n 's/^check_floorplan: \(ok\|OPEN\|FAIL\) utilization \([0-9.]*\)%.*/\2/p' "$work/measure.log" | head -n 1)
if [ -z "$measured" ]; then
    echo "test_check_floorplan: FAIL no utilization line in $work/measure.log"
    exit 1
fi
echo "test_check_floorplan: $database reads $measured % utilization"
# The cases below assume a miss above the band, as the design has
if ! grep -q "^check_floorplan: FAIL utilization" "$work/measure.log"; then
    echo "test_check_floorplan: FAIL the design meets its utilization target, so these cases do not apply"
    exit 1
fi
better=$(awk -v m="$measured" 'BEGIN { printf "%.1f", m - 2.0 }')
worse=$(awk -v m="$measured" 'BEGIN { printf "%.1f", m + 0.1 }')
other='scan-shift       a row of another check, 99.0 %
'

expect no_row fail "^check_floorplan: FAIL utilization $measured%" "$other"
expect equal_row pass "^check_floorplan: OPEN utilization $measured%.*no worse than the $measured %" \
    "floorplan-check:utilization  $measured % of the core after global placement
"
expect looser_row pass "^check_floorplan: OPEN utilization $measured%.*no worse than the $worse %" \
    "floorplan-check:utilization  $worse % of the core
"
expect better_row fail "^check_floorplan: FAIL utilization $measured%.*worse than the $better %" \
    "floorplan-check:utilization  $better % of the core after global placement
"
expect row_without_figure fail "^check_floorplan: FAIL utilization $measured%.*gives no figure" \
    "floorplan-check:utilization  above the plan's band
"

echo "test_check_floorplan: $passed met, $failed missed"
if [ $failed -ne 0 ]; then
    echo "test_check_floorplan: FAIL"
    exit 1
fi
echo "test_check_floorplan: PASS $passed of $passed cases"
