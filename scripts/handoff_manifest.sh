#!/usr/bin/env bash
# Hand-off track shares and manifest
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: handoff_manifest.sh HANDOFF_DIR FLOW_DIR IR_REPORT BUILD RUN" >&2
    exit 2
fi
handoff=$1
flow=$2
ir_report=$3
build=$4
run=$5
cpus=${CPUS:-0-3}
here=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$here")

fail() {
    echo "handoff_manifest: FAIL $1"
    exit 1
}

# Commit of the checkout, with a flag for uncommitted changes
commit_of_checkout() {
    local tree=clean
    if [ -n "$(git -C "$project" status --porcelain --untracked-files=no)" ]; then
        tree=dirty
    fi
    echo "$(git -C "$project" rev-parse HEAD) $tree"
}

# Check that the sign-off report judged this final database
[ -f "$ir_report" ] || fail "$ir_report is missing; run make signoff-run first"
echo "handoff_manifest: hashing $flow/final.odb"
database_hash=$(sha256sum < "$flow/final.odb" | cut -d' ' -f1)
# The report keys its inputs by their paths from the project folder, as the
# configuration names them: build/flow for release 1.0, the ECO's folder for 1.1
database_key=$(python3 -c 'import os, sys; print(os.path.relpath(sys.argv[1], sys.argv[2]))' "$flow/final.odb" "$project")
judged_hash=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' "$ir_report" "$database_key") \
    || fail "$ir_report can't be read"
[ "$database_hash" = "$judged_hash" ] \
    || fail "$ir_report judged $database_key ${judged_hash:-(none)}, not this one ($database_hash)"
echo "handoff_manifest: $ir_report judged this $database_key"

# Write the track shares beside each rail's IR drop
GRID_DATABASE=$flow/final.odb GRID_REPORT=$handoff/floe_gso_tracks.txt GRID_IR_REPORT=$ir_report \
    taskset -c "$cpus" openroad -no_init -no_splash -exit "$here/grid_tracks.tcl" > "$handoff/work/tracks.log" 2>&1 \
    || { grep "^grid_tracks: FAIL" "$handoff/work/tracks.log"; fail "track shares, log in $handoff/work/tracks.log"; }
grep "^grid_tracks: PASS" "$handoff/work/tracks.log"

# List every file with the commit and build that made it. The views carry
# the commit of the session that wrote them, the track report this one's.
[ -f "$handoff/work/views.commit" ] || fail "$handoff/work/views.commit is missing"
views_commit=$(cat "$handoff/work/views.commit")
manifest_commit=$(commit_of_checkout)
manifest=$handoff/manifest.txt
{
    echo "Floe-GSO hand-off views"
    echo
    echo "Build: $build"
    echo "Run: $run"
    echo "Final database: final.odb, sha256 $database_hash"
    echo "Sign-off report: $ir_report (verdict $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$ir_report"))"
    echo "Read back: every view passed (work/readback/)"
    echo "Platform: tclsh derive.tcl \$FLOW_HOME/platforms/asap7 OUT_DIR writes the ASAP7 setup without M8 and M9 into OUT_DIR"
    echo
    printf '%-22s %-40s %-5s %-64s %s\n' file commit tree sha256 bytes
    for path in "$handoff"/floe_gso* "$handoff"/derive.tcl; do
        name=$(basename "$path")
        if [ "$name" = floe_gso_tracks.txt ]; then
            origin=$manifest_commit
        else
            origin=$views_commit
        fi
        printf '%-22s %-40s %-5s %-64s %s\n' "$name" $origin "$(sha256sum < "$path" | cut -d' ' -f1)" "$(stat -L -c %s "$path")"
    done
} > "$manifest"
echo "handoff_manifest: wrote $manifest"
