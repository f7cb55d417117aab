#!/usr/bin/env python3
# Feed point check
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    return table.get("power", {}).get("sources", {})


# Compare the sign-off configuration's feed points with the grid stage's
configured = sources(sys.argv[1])
written = sources(sys.argv[2])
if not written:
    print(f"check_sources: FAIL {sys.argv[2]} lists no feed points")
    sys.exit(1)
for net in sorted(set(configured) | set(written)):
    if configured.get(net) != written.get(net):
        print(f"check_sources: FAIL {net} feed points of {sys.argv[1]} differ from {sys.argv[2]}")
        sys.exit(1)
    print(f"check_sources: {net} {len(written[net])} feed points match")
print("check_sources: PASS")
