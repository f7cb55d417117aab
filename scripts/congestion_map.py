#!/usr/bin/env python3
# Routing demand map with the spare groups
#
# Usage: congestion_map.py TILES_CSV GROUPS_CSV OUT_PNG REPORT [KEEPOUTS [RUN]]
# Reads the tiles and boxes that congestion_map.tcl wrote, draws each tile's
# demand as a share of its tracks (white at none, black at the fullest
# tile), outlines macros in grey and spare groups in blue, and reports the
# demand of the tiles under each group against the rest of the core.
import csv
import os
import sys

from png_image import colour, write_png

scale = 12


def read_rows(path, fields):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(field not in rows[0] for field in fields):
        sys.exit(f"congestion_map: FAIL, {path} has no rows or lacks {fields}")
    return rows


tiles_path, groups_path, out, report_path = sys.argv[1:5]
keepout_path = sys.argv[5] if len(sys.argv) > 5 else None
run_name = sys.argv[6] if len(sys.argv) > 6 else os.path.basename(tiles_path)
tiles = read_rows(tiles_path, ["x0_um", "y0_um", "x1_um", "y1_um", "demand", "capacity"])
boxes = read_rows(groups_path, ["name", "x0_um", "y0_um", "x1_um", "y1_um"])
tile_um = float(tiles[0]["x1_um"]) - float(tiles[0]["x0_um"])
columns = max(int(round(float(tile["x1_um"]) / tile_um)) for tile in tiles)
rows = max(int(round(float(tile["y1_um"]) / tile_um)) for tile in tiles)
usage = {}
for tile in tiles:
    key = (int(round(float(tile["x0_um"]) / tile_um)), int(round(float(tile["y0_um"]) / tile_um)))
    usage[key] = float(tile["demand"]) / float(tile["capacity"])


def covered(box):
    x0, y0, x1, y1 = (float(box[field]) for field in ("x0_um", "y0_um", "x1_um", "y1_um"))
    return [(column, row) for column in range(int(x0 // tile_um), int(x1 // tile_um) + 1)
            for row in range(int(y0 // tile_um), int(y1 // tile_um) + 1) if (column, row) in usage]


# Tiles over macros carry only the crossing layers, so leave them out of the
# core's figures
macros = [box for box in boxes if box["name"].startswith("macro:")]
groups = [box for box in boxes if not box["name"].startswith("macro:")]
if not groups:
    sys.exit(f"congestion_map: FAIL, {groups_path} names no spare group")
macro_tiles = {key for box in macros for key in covered(box)}
core = sorted(value for key, value in usage.items() if key not in macro_tiles and value > 0)
if not core:
    sys.exit(f"congestion_map: FAIL, {tiles_path} has no routed tile outside the macros")


def percentile(fraction):
    return core[min(len(core) - 1, int(fraction * len(core)))]


median, high, fullest = percentile(0.5), percentile(0.9), core[-1]
lines = [f"congestion_map: {len(core)} routed tiles of {tile_um:.1f} um outside the macros, demand as a share of the tracks on M2 to M7",
         f"congestion_map: core median {median:.3f}, 90th percentile {high:.3f}, fullest tile {fullest:.3f}",
         "group  tiles  mean   worst  worst tile's rank in the core"]
crowded = []
for box in groups:
    keys = covered(box)
    values = [usage[key] for key in keys]
    worst = max(values)
    rank = sum(1 for value in core if value <= worst) / len(core)
    lines.append(f"{box['name']:<6} {len(keys):>5}  {sum(values) / len(values):.3f}  {worst:.3f}  {100 * rank:5.1f} %")
    if worst > high:
        crowded.append(box["name"])
lines.append(f"congestion_map: {len(crowded)} of {len(groups)} groups touch a tile above the core's 90th percentile"
             + (f" ({', '.join(crowded)})" if crowded else ""))
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:2] + lines[-1:]))

# Optionally write the tiles above the core's 90th percentile as boxes that
# the spare stage keeps its groups out of
if keepout_path:
    with open(keepout_path, "w") as handle:
        handle.write(f"# Written by scripts/congestion_map.py from the global route of {run_name}: tiles of {tile_um:.1f} um outside\n"
                     f"# the macros whose routing demand lies above the core's 90th percentile ({high:.3f}).\n"
                     "# x0_um y0_um x1_um y1_um\n")
        for (column, row), value in sorted(usage.items()):
            if (column, row) not in macro_tiles and value > high:
                handle.write(f"{column * tile_um:.1f} {row * tile_um:.1f} {(column + 1) * tile_um:.1f} {(row + 1) * tile_um:.1f}\n")
    print(f"congestion_map: wrote {keepout_path}")

# Picture, north up
pixels = [[255] * (3 * columns * scale) for _ in range(rows * scale)]
for (column, row), value in usage.items():
    rgb = colour(value / fullest)
    for dy in range(scale):
        line = pixels[(rows - 1 - row) * scale + dy]
        for dx in range(scale):
            line[3 * (column * scale + dx):3 * (column * scale + dx) + 3] = rgb


def outline(box, rgb, width):
    x0, y0, x1, y1 = (float(box[field]) * scale / tile_um for field in ("x0_um", "y0_um", "x1_um", "y1_um"))
    left, right = int(x0), min(columns * scale - 1, int(x1))
    top, bottom = max(0, rows * scale - 1 - int(y1)), min(rows * scale - 1, rows * scale - 1 - int(y0))
    for offset in range(width):
        for x in range(left, right + 1):
            for y in (min(bottom, top + offset), max(top, bottom - offset)):
                pixels[y][3 * x:3 * x + 3] = rgb
        for y in range(top, bottom + 1):
            for x in (min(right, left + offset), max(left, right - offset)):
                pixels[y][3 * x:3 * x + 3] = rgb


for box in macros:
    outline(box, (128, 128, 128), 1)
for box in groups:
    outline(box, (30, 60, 220), 2)
write_png(out, columns * scale, rows * scale, pixels)
print(f"congestion_map: wrote {out}")
