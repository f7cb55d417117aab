# ECO window picture
#
# Run by KLayout: klayout -zz -rd definition=DEF -rd lefs="LEF ..." -rd prefix=eco_irq_ -rd registers="u_reg_block.corrected_sampled ..." -rd out=PNG -r eco_window_image.py

import re

import pya

# Read cell sizes
sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# Read placed cells from the DEF
units = 1000.0
cells = []
inside = False
for line in open(definition):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    found = inside and re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if found:
        name, master, x, y = found.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
if not cells:
    raise RuntimeError("eco_window_image: no placed cell in the DEF")

# New cells and the box around them
new_names = [prefix] + registers.split()
new_cells = [cell for cell in cells if any(cell[0].startswith(name) for name in new_names)]
if not new_cells:
    raise RuntimeError("eco_window_image: no new cell found")
left = min(cell[2] for cell in new_cells) - 3
bottom = min(cell[3] for cell in new_cells) - 3
right = max(cell[2] + sizes[cell[1]][0] for cell in new_cells) + 3
top = max(cell[3] + sizes[cell[1]][1] for cell in new_cells) + 3

# Draw start cells, fillers and new cells on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("eco_window")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["start", "filler", "new"], 1)}
for name, master, x, y in cells:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if x + width < left or x > right or y + height < bottom or y > top:
        continue
    if (name, master, x, y) in new_cells:
        kind = "new"
    elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
        kind = "filler"
    else:
        kind = "start"
    top_cell.shapes(layers[kind]).insert(pya.DBox(x + 0.01, y + 0.01, x + width - 0.01, y + height - 0.01))

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
colours = {"start": 0x9090a0, "filler": 0xe4e4e8, "new": 0xd02020}
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(colours).index(kind) + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(left, bottom, right, top))
width = 1400
height = max(1, int(width * (top - bottom) / (right - left)))
view.save_image(out, width, height)
print("eco_window_image: %d shapes, %d new cells in %.1f x %.1f um at (%.1f, %.1f), wrote %s" % (sum(top_cell.shapes(layer).size() for layer in layers.values()), len(new_cells), right - left, top - bottom, left, bottom, out))
