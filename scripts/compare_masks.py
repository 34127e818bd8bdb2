import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a change of metal masks alone may re-make, with every purpose.
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
NAMED_NETS = 20            # rerouted nets listed by name up to this count
TILE_UM = 250.0

parser = argparse.ArgumentParser()
parser.add_argument("old_gds")
parser.add_argument("old_def")
parser.add_argument("new_gds")
parser.add_argument("new_def")
parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def stop(text):
    say(f"FAIL mask-diff: {text}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1)


for path in (arguments.old_gds, arguments.old_def, arguments.new_gds, arguments.new_def, arguments.layer_properties):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"no file {path}")
say(f"old: {arguments.old_gds} {arguments.old_def}")
say(f"new: {arguments.new_gds} {arguments.new_def}")

# KIT LAYER NAMES
names = {}
for properties in ElementTree.parse(arguments.layer_properties).iter("properties"):
    name = properties.findtext("name") or ""
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
    if source and "." in name:
        names[(int(source.group(1)), int(source.group(2)))] = name
if not names:
    stop(f"no layer names in {arguments.layer_properties}")

# GDS
layouts = []
for path in (arguments.old_gds, arguments.new_gds):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{len(layout.top_cells())} top cells in {path}")
    if layout.top_cell().bbox().empty():
        stop(f"no shapes in {path}")
    layouts.append(layout)
old, new = layouts
if old.dbu != new.dbu:
    stop(f"database units differ: {old.dbu} and {new.dbu} um")

layers = sorted({(info.layer, info.datatype) for layout in layouts
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
unknown = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
if unknown:
    stop(f"layers that the kit does not name: {' '.join(unknown)}")
if not layers:
    stop("no layers in either GDS")


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# XOR BY TILES
# One pass over the tiles handles every layer, so that each tile's cells are
# flattened once. The pieces of each layer are merged again at the end, which
# joins polygons that the tile borders cut.
started = time.time()
frame = old.top_cell().dbbox() + new.top_cell().dbbox()
processor = db.TilingProcessor()
processor.frame = frame
processor.dbu = old.dbu
processor.tile_size(TILE_UM, TILE_UM)
processor.threads = arguments.threads
results = {}
for number, key in enumerate(layers):
    results[key] = db.Region()
    processor.input(f"a{number}", old, old.top_cell().cell_index(), layer_index(old, key))
    processor.input(f"b{number}", new, new.top_cell().cell_index(), layer_index(new, key))
    processor.output(f"x{number}", results[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("mask xor")
xor_seconds = time.time() - started


# TEXTS
# Labels take no part in a polygon XOR, so they are compared as sets.
def texts(layout, key):
    shapes = layout.top_cell().begin_shapes_rec(layer_index(layout, key))
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# LAYER TABLE
say()
say(f"{'layer':22} {'gds':>7} {'xor polygons':>13} {'xor area um2':>14} {'labels':>7}  result")
differing = []
for key in layers:
    xor = results[key].merged()
    text_changes = len(texts(old, key) ^ texts(new, key))
    area = xor.area() * old.dbu * old.dbu
    changed = not xor.is_empty() or text_changes > 0
    if changed:
        differing.append(key)
    say(f"{names[key]:22} {'%d/%d' % key:>7} {xor.count():13d} {area:14.3f} {text_changes:7d}  "
        f"{'differs' if changed else 'same'}")
say(f"xor: {len(layers)} layers in {TILE_UM:.0f} um tiles on {arguments.threads} threads, {xor_seconds:.0f} s")


# DEF SECTIONS
def statements(text, section, path):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\b", text, re.M | re.S)
    if not match:
        stop(f"no {section} in {path}")
    found = {}
    parts = [part.strip() for part in match.group(2).split(";") if part.strip()]
    for part in parts:
        entry = re.match(r"- (\S+)\s*(.*)$", part, re.S)
        if not entry:
            stop(f"unparsed {section} statement in {path}: {part[:80]}")
        found[entry.group(1)] = entry.group(2)
    if len(parts) != int(match.group(1)) or len(found) != len(parts):
        stop(f"{path} declares {match.group(1)} {section} and holds {len(parts)} with {len(found)} names")
    return found


# Wires are sorted, because a rewrite of the DEF may list a net's wires in another order.
def routing(statement):
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pieces[0].split("+")[0]))
    wires = sorted(" ".join(piece.split()) for piece in pieces[1:])
    return pins, wires


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    return {section: statements(text, section, path) for section in ("COMPONENTS", "SPECIALNETS", "NETS")}


old_def = read_def(arguments.old_def)
new_def = read_def(arguments.new_def)

say()
components = [old_def["COMPONENTS"], new_def["COMPONENTS"]]
changed_components = [name for name in components[0].keys() & components[1].keys()
                      if " ".join(components[0][name].split()) != " ".join(components[1][name].split())]
say(f"components: {len(components[1].keys() - components[0].keys())} added, "
    f"{len(components[0].keys() - components[1].keys())} removed, {len(changed_components)} changed "
    f"of {len(components[0])}")

for section, label in (("SPECIALNETS", "special nets"), ("NETS", "nets")):
    before, after = old_def[section], new_def[section]
    rerouted, reconnected = [], []
    for name in sorted(before.keys() & after.keys()):
        old_pins, old_wires = routing(before[name])
        new_pins, new_wires = routing(after[name])
        if old_wires != new_wires:
            rerouted.append(name)
        if old_pins != new_pins:
            reconnected.append(name)
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    say(f"{label}: {len(rerouted)} rerouted, {len(reconnected)} reconnected, {len(added)} added, "
        f"{len(removed)} removed of {len(before)}")
    for title, group in (("rerouted", rerouted), ("reconnected", reconnected), ("added", added), ("removed", removed)):
        if 0 < len(group) <= NAMED_NETS:
            say(f"  {title}: {' '.join(group)}")

# VERDICT
say()
front_end = [key for key in differing if names[key].split(".")[0] not in METAL_LAYERS]
listed = ", ".join(f"{names[key]} ({'%d/%d' % key})" for key in differing)
if front_end:
    stop("layers other than metal and via differ: " + ", ".join(f"{names[key]} ({'%d/%d' % key})" for key in front_end))
say(f"PASS mask-diff: only metal and via layers differ: {listed}" if differing else "PASS mask-diff: no layer differs")
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
