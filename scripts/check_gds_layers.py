import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file", help="the DEF that the GDS was written from, for the die")
parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--keepout", type=float, required=True, help="side of the south-east keep-out square in um")
parser.add_argument("--chip-layer", required=True, help="layer that belongs to the chip, such as TopMetal2")
parser.add_argument("--boundary-layer", required=True, help="outline layer, which covers the keep-out")
arguments = parser.parse_args()

failed = False


def verdict(name, ok, detail):
    global failed
    print(f"{'pass' if ok else 'FAIL':4} {name:12} {detail}")
    failed = failed or not ok


# LAYER NAMES
# GDS layer numbers by the kit's layer names, each with all its datatypes.
names = {}
numbers = {}
for properties in ElementTree.parse(arguments.layer_properties).iter("properties"):
    name = properties.findtext("name") or ""
    source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
    if source and "." in name:
        layer, datatype = int(source.group(1)), int(source.group(2))
        names[(layer, datatype)] = name
        numbers.setdefault(name.split(".")[0], set()).add(layer)
for wanted in (arguments.chip_layer, arguments.boundary_layer):
    if len(numbers.get(wanted, ())) != 1:
        sys.exit(f"FAIL layers: {wanted} has GDS layers {sorted(numbers.get(wanted, ()))} in {arguments.layer_properties}")
chip_layer = numbers[arguments.chip_layer].pop()
boundary_layer = numbers[arguments.boundary_layer].pop()
print(f"layers: {arguments.chip_layer} is GDS layer {chip_layer}, {arguments.boundary_layer} is {boundary_layer}")

# DIE
with open(arguments.def_file) as text:
    header = text.read(1 << 20)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die_line = re.search(r"^DIEAREA (.*);", header, re.M)
if not units or not die_line:
    sys.exit(f"FAIL die: no UNITS or DIEAREA in {arguments.def_file}")
points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_line.group(1))]
def_units = int(units.group(1))
die_um = [min(x for x, _ in points) / def_units, min(y for _, y in points) / def_units,
          max(x for x, _ in points) / def_units, max(y for _, y in points) / def_units]

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL top: {len(tops)} top cells in {arguments.gds}")
top = tops[0]
die = db.DBox(*die_um).to_itype(layout.dbu)
keepout = db.Box(die.right - round(arguments.keepout / layout.dbu), die.bottom,
                 die.right, die.bottom + round(arguments.keepout / layout.dbu))


def layer_name(index):
    info = layout.get_info(index)
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


# FRAME
# The keep-out is placed from the DEF's die, so the GDS must lie in the same frame.
drawn = db.Box()
for index in layout.layer_indexes():
    if layout.get_info(index).layer != boundary_layer:
        drawn += top.dbbox_per_layer(index).to_itype(layout.dbu)
verdict("frame", not drawn.empty() and die.contains(drawn.p1) and die.contains(drawn.p2),
        f"{top.name}: shapes within {drawn.to_dtype(layout.dbu)}, die {die.to_dtype(layout.dbu)} um")

# KEEP-OUT
# Shapes that only touch its edge are outside.
keepout_region = db.Region(keepout)
inside = []
for index in layout.layer_indexes():
    if layout.get_info(index).layer == boundary_layer:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, keepout)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            point = shapes.trans() * shape.text.trans.disp
            hit = keepout.left < point.x < keepout.right and keepout.bottom < point.y < keepout.top
        else:
            polygon = shape.polygon
            hit = polygon is not None and not (db.Region(shapes.trans() * polygon) & keepout_region).is_empty()
        if hit:
            inside.append((layer_name(index), shapes.cell().name))
        shapes.next()
detail = f"{arguments.keepout:.0f} um square at the south-east corner: {len(inside)} shapes inside"
if inside:
    detail += f", such as {inside[0][0]} in {inside[0][1]}"
verdict("keep-out", not inside, detail)

# CHIP LAYER
found = {}
for index in layout.layer_indexes():
    if layout.get_info(index).layer != chip_layer:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        found.setdefault(layer_name(index), shapes.cell().name)
        shapes.next()
detail = f"no shape on GDS layer {chip_layer} ({arguments.chip_layer}) wanted"
if found:
    detail += ": " + ", ".join(f"{layer} in {cell}" for layer, cell in sorted(found.items()))
verdict(arguments.chip_layer, not found, detail)

if failed:
    print("GDS layer check failed")
    sys.exit(1)
print("GDS layer check passed")
