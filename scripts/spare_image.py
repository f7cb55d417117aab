# Spare cell picture
#
# Run by KLayout: klayout -zz -rd definition=DEF -rd lefs="LEF ..." -rd out=PNG -r spare_image.py

import re

import pya

width = 1800

# Read cell sizes and the macros among them
sizes = {}
macros = set()
for path in lefs.split():
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        if master and re.match(r"\s*CLASS\s+BLOCK\b", line):
            macros.add(master)

# Read the die, the rows and the placed cells from the DEF
units = 1000.0
die = None
rows = []
cells = []
inside = False
for line in open(definition):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if found:
        die = [int(value) / units for value in found.groups()]
    found = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", line)
    if found:
        site, x, y, count, step = found.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    found = inside and re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if found:
        name, master, x, y, orient = found.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
if die is None or not rows or not cells:
    raise RuntimeError("spare_image: no die, rows or placed cells in %s" % definition)
row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows) + row_height)

# Box each group, and find the opposite ties of the revision bits
groups = {}
revision = []
design = []
unknown = [cell[1] for cell in cells if cell[1] not in sizes]
if unknown:
    raise RuntimeError("spare_image: %d cells of masters without a size, e.g. %s" % (len(unknown), unknown[0]))
for name, master, x, y, orient in cells:
    width_um, height_um = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width_um, height_um = height_um, width_um
    box = (x, y, x + width_um, y + height_um)
    group = re.match(r"spare_(g\d+)_", name)
    if group:
        left, bottom, right, top = groups.get(group.group(1), (1e9, 1e9, -1e9, -1e9))
        groups[group.group(1)] = (min(left, box[0]), min(bottom, box[1]), max(right, box[2]), max(top, box[3]))
    elif name.startswith("spare_revision_"):
        revision.append(box)
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        design.append((master in macros, box))
if not groups:
    raise RuntimeError("spare_image: no spare group in %s" % definition)

# Draw each kind on a layer of its own
layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("spares")
kinds = ["core", "cell", "macro", "group", "revision", "label"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
top_cell.shapes(layers["core"]).insert(pya.DPath([pya.DPoint(core[0], core[1]), pya.DPoint(core[2], core[1]),
                                                  pya.DPoint(core[2], core[3]), pya.DPoint(core[0], core[3]),
                                                  pya.DPoint(core[0], core[1])], 0.3))
for macro, (left, bottom, right, top) in design:
    if macro:
        top_cell.shapes(layers["macro"]).insert(pya.DBox(left, bottom, right, top))
    else:
        top_cell.shapes(layers["cell"]).insert(pya.DBox(left + 0.01, bottom + 0.01, right - 0.01, top - 0.01))

# Widen each group's box by a margin so that it shows at the picture's scale,
# and name it above its box
margin = 1.2
for group, (left, bottom, right, top) in sorted(groups.items()):
    top_cell.shapes(layers["group"]).insert(pya.DBox(left - margin, bottom - margin, right + margin, top + margin))
    text = pya.DText(group, pya.DTrans(pya.DVector((left + right) / 2, top + margin + 0.4)))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignBottom
    top_cell.shapes(layers["label"]).insert(text)
for left, bottom, right, top in revision:
    top_cell.shapes(layers["revision"]).insert(pya.DBox(left - margin, bottom - margin, right + margin, top + margin))
if revision:
    text = pya.DText("revision", pya.DTrans(pya.DVector(max(box[2] for box in revision) + margin + 0.6,
                                                        sum(box[1] for box in revision) / len(revision))))
    text.valign = pya.VAlign.VAlignCenter
    top_cell.shapes(layers["label"]).insert(text)

# Render: design cells faint, macros outlined, groups in strong colours
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {
    "core": (0x606060, 0x606060, 1, 1),
    "cell": (0xc4cad6, 0xc4cad6, 0, 0),
    "macro": (0x303030, 0xf4f4f4, 0, 2),
    "group": (0xc01818, 0xe83030, 0, 2),
    "revision": (0x1040d0, 0x3060f0, 0, 2),
    "label": (0x900000, 0x900000, 0, 1),
}
for kind, (frame, fill, dither, line_width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (kinds.index(kind) + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "2.6")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]))
height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(out, width, height)
print("spare_image: %d groups, %d revision ties, %d design cells, %d macros, wrote %s (%d x %d)"
      % (len(groups), len(revision), sum(1 for macro, _ in design if not macro), sum(1 for macro, _ in design if macro), out, width, height))
