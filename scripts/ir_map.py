#!/usr/bin/env python3
# IR drop map
#
# Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT_PNG [LIMIT_PCT]
# Reads the static IR solver's per-instance voltages (Instance, Terminal,
# Layer, X, Y, Voltage) and writes the worst drop in each 2 um square as a
# picture, white at no drop through yellow and red to black at the limit.
import csv
import sys

from png_image import colour, write_png

cell_um = 2.0
scale = 4


# Read the voltages
path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
limit = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
worst = {}
width_um = height_um = 0.0
with open(path) as handle:
    reader = csv.reader(handle)
    next(reader)
    for row in reader:
        x, y, volts = float(row[3]), float(row[4]), float(row[5])
        drop = abs(supply - volts) if volts > supply / 2 else volts
        key = (int(x // cell_um), int(y // cell_um))
        worst[key] = max(worst.get(key, 0.0), drop)
        width_um = max(width_um, x)
        height_um = max(height_um, y)
if not worst:
    print(f"ir_map: FAIL {path} holds no voltages")
    sys.exit(1)

# Paint the squares, north up
columns = int(width_um // cell_um) + 1
lines = int(height_um // cell_um) + 1
limit_v = supply * limit / 100.0
rows = []
for line in reversed(range(lines)):
    pixels = []
    for column in range(columns):
        drop = worst.get((column, line))
        rgb = (200, 200, 200) if drop is None else colour(drop / limit_v)
        pixels.extend(rgb * scale)
    rows.extend([pixels] * scale)
write_png(out, columns * scale, lines * scale, rows)
peak = max(worst.values())
print(f"ir_map: wrote {out}, {columns * scale} x {lines * scale}, worst drop {1000 * peak:.1f} mV "
      f"({100 * peak / supply:.2f}% of {supply} V, black at {limit}%)")
