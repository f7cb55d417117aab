#!/usr/bin/env bash
# Spare map check on bad databases
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: test_spare_map.sh DATABASE START_DATABASE WORK_DIR" >&2
    exit 2
fi
good=$1
start=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
openroad_command=(openroad -no_init -no_splash -exit)
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run the map on a database, with the start database when one is given
run_map() {
    local label=$1 database=$2 start_database=$3
    env SPARE_DATABASE="$database" SPARE_START="$start_database" SPARE_COMMIT="test case $label" \
        SPARE_MAP="$work/$label.map" SPARE_REPORT="$work/$label.report" \
        "${openroad_command[@]}" "$here/spare_map.tcl" > "$work/$label.log" 2>&1
}

# Check the exit status and the verdict against the expectation
expect() {
    local label=$1 outcome=$2 pattern=$3 database=$4 start_database=${5:-}
    echo "test_spare_map: $label, expecting $outcome with '$pattern'"
    run_map "$label" "$database" "$start_database"
    local status=$?
    local verdict
    verdict=$(grep "^spare_map: \(PASS\|FAIL\)" "$work/$label.log" | tail -n 1)
    local met=0
    if [ "$outcome" = PASS ] && [ $status -eq 0 ] && [[ $verdict =~ ^spare_map:\ PASS.*$pattern ]]; then
        met=1
    elif [ "$outcome" = FAIL ] && [ $status -ne 0 ] && [[ $verdict =~ ^spare_map:\ FAIL.*$pattern ]]; then
        met=1
    fi
    if [ $met -eq 1 ]; then
        echo "  met: exit $status, ${verdict:0:300}"
        passed=$((passed + 1))
    else
        echo "test_spare_map: MISS $label, exit $status, verdict '${verdict:0:300}', log in $work/$label.log"
        failed=$((failed + 1))
    fi
}

# Copy the good database with one change made by a small OpenROAD script
make_case() {
    local label=$1 script=$2
    echo "test_spare_map: building $label.odb"
    cat > "$work/$label.tcl" <<EOF
read_db $good
set block [ord::get_db_block]
$script
write_db $work/$label.odb
EOF
    if ! "${openroad_command[@]}" "$work/$label.tcl" > "$work/$label.build.log" 2>&1 || [ ! -f "$work/$label.odb" ]; then
        echo "test_spare_map: MISS $label, the database was not built, log in $work/$label.build.log"
        failed=$((failed + 1))
        return 1
    fi
    grep "^case:" "$work/$label.build.log" | sed 's/^/  /'
}

# The good database passes, with and without the start database
expect good PASS "largest distance" "$good" "$start"
expect good_alone PASS "largest distance" "$good"

# Remove the south-west groups g00 and g05, their hold ties and their nets.
# The design cells in that corner are then more than 30 um from any other
# group. Removing g00 alone left the farthest cell 28.37 um from a group on
# release-1.2-2's final database, under the limit, and the case missed.
if make_case no_group '
set nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_g0[05]_} [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g0[05]_} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "case: $removed cells of groups g00 and g05 removed"'; then
    expect no_group FAIL "from the nearest group|spare share" "$work/no_group.odb"
fi

# Move one spare by two sites, seen only against the start database
if make_case moved '
set inst [$block findInst spare_g07_nand2_1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 108}] $y
$inst setPlacementStatus FIRM
puts "case: spare_g07_nand2_1 moved from $x to [expr {$x + 108}]"'; then
    expect moved FAIL "changed since the start database" "$work/moved.odb" "$start"
fi

# Connect a spare output to a design net that already has a driver and loads
if make_case output_connected '
set inst [$block findInst spare_g07_nand2_1]
set target ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [string match spare_* [$net getName]] || [llength [$net getITerms]] < 3} {
        continue
    }
    set target $net
    break
}
$inst setDoNotTouch 0
[$inst findITerm Y] connect $target
puts "case: spare_g07_nand2_1/Y connected to [$target getName]"'; then
    expect output_connected FAIL "spare outputs driving a load" "$work/output_connected.odb"
fi

# Free one spare for the placer
if make_case unfixed '
[$block findInst spare_g30_inv_2] setPlacementStatus PLACED
puts "case: spare_g30_inv_2 PLACED"'; then
    expect unfixed FAIL "spares not FIRM, LOCKED or FIXED" "$work/unfixed.odb"
fi

# Take one spare input off its tie
if make_case loose_input '
set inst [$block findInst spare_g30_xor2_0]
set net [[$inst findITerm B] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
puts "case: spare_g30_xor2_0/B taken off [$net getName]"'; then
    expect loose_input FAIL "spare inputs not on a tie net" "$work/loose_input.odb"
fi

# Take one spare flip-flop off the clock tree
if make_case unclocked '
set inst [$block findInst spare_g12_sdf_1]
[$inst findITerm CLK] disconnect
puts "case: spare_g12_sdf_1/CLK taken off the clock tree"'; then
    expect unclocked FAIL "spare flip-flop clock pins off the clock tree" "$work/unclocked.odb"
fi

# Remove the opposite tie of revision bit 3
if make_case no_opposite '
set inst [$block findInst spare_revision_3]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
puts "case: spare_revision_3 removed"'; then
    expect no_opposite FAIL "revision ties without an opposite tie" "$work/no_opposite.odb"
fi

# A database that is not there, and a file that is not a database
expect missing_database FAIL "is missing" "$work/none.odb"
echo "not a database" > "$work/text.odb"
expect unreadable_database FAIL "can.t be read" "$work/text.odb"

if [ $failed -eq 0 ]; then
    echo "test_spare_map: PASS, $passed of $passed expectations met"
else
    echo "test_spare_map: FAIL, $failed of $((passed + failed)) expectations missed"
    exit 1
fi
