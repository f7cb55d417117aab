# No geometry above M7
#
# Run by KLayout:
#   klayout -zz -rd gds=GDS -rd derived=DERIVED.lyt -rd kit=KIT.lyt -r scripts/gds_layers.py
# The layers that the derived platform removed are those of the kit's layer
# map that its own map no longer holds. The check fails on any shape on one
# of them, in any cell and any datatype.

import re
import sys

import pya


def layer_map(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/(\d+)'", text):
        found.setdefault(match.group(1), set()).add(int(match.group(2)))
    return found


def fail(message):
    print("gds_layers: FAIL " + message)
    sys.exit(1)


# Read both maps
derived_map = layer_map(derived)
kit_map = layer_map(kit)
if "M7" not in derived_map:
    fail("the derived layer map has no M7")
if not kit_map:
    fail("the kit's layer map is empty")
removed = sorted(set(kit_map) - set(derived_map))
if not removed:
    fail("the derived layer map removes no layer of the kit's")
forbidden = {}
for name in removed:
    for number in kit_map[name]:
        forbidden[number] = name
print("gds_layers: removed layers %s, GDS layers %s" % (
    " ".join(removed), " ".join(str(number) for number in sorted(forbidden))))

# Count the shapes on every layer, through the whole hierarchy
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    fail("%s has no top cell" % gds)
instances = sum(1 for _ in top.each_inst())
print("gds_layers: %s, top cell %s with %d instances" % (gds, top.name, instances))
if instances == 0:
    fail("the top cell holds no cell instances")

# Name the cells without layout, such as the kit's abstract-only macros
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print("gds_layers: %d cells hold no layout, so their contents are not checked: %s" % (len(empty), " ".join(empty)))

offending = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = 0
    for cell in layout.each_cell():
        shapes += cell.shapes(index).size()
    if shapes == 0:
        continue
    name = forbidden.get(info.layer)
    status = "ABOVE M7 (%s)" % name if name else "ok"
    print("gds_layers: layer %d/%d, %d shapes, %s" % (info.layer, info.datatype, shapes, status))
    if name:
        offending += shapes

if offending:
    fail("%d shapes lie on layers above M7" % offending)
print("gds_layers: PASS, no shape above M7")
