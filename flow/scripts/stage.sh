#!/usr/bin/env bash
# Content-hashed stage runner
set -euo pipefail

# Take NAME STAMP OUTPUT -- INPUT... -- COMMAND...
name=$1
stamp=$2
output=$3
shift 3
[ "$1" = "--" ] || { echo "$name: usage error" >&2; exit 2; }
shift

# Hash the inputs. An input is a file, whose content counts, or a setting
# written as NAME=VALUE. Dates never count, because build/ outlives the
# checkout.
digest_input=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    item=$1
    shift
    if [ -f "$item" ]; then
        digest_input+="$(basename "$item") $(sha256sum < "$item" | cut -d' ' -f1)"$'\n'
    elif [[ "$item" == *=* ]]; then
        digest_input+="$item"$'\n'
    else
        echo "$name: input $item is missing" >&2
        exit 1
    fi
done
[ "${1:-}" = "--" ] || { echo "$name: no command" >&2; exit 2; }
shift
digest=$(printf '%s' "$digest_input" | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs have not changed
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: up to date"
    exit 0
fi

# Run it and log the time
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
log="${stamp%.stamp}.log"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s"
    exit 1
fi
elapsed=$(( $(date +%s) - start ))
echo "$name: done in $elapsed s"
echo "$(basename "${stamp%.stamp}") $elapsed" >> "$(dirname "$stamp")/times.txt"
if [ ! -e "$output" ]; then
    echo "$name: FAILED, $output was not written"
    exit 1
fi
echo "$digest" > "$stamp"
