import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()

# UNITS AND INTERFACES
# A register's unit is the first level of its instance name. Prefixes that no
# row matches (core reset synchronizer, winner clock gate) are treated like the
# unnamed cells. The second name labels the unit on the layout.
UNITS = [
    ("source buffer", "source", 0x2b5fb4, r"u_src_buffer|u_src_skid"),
    ("candidate intake", "candidate", 0x17becf, r"u_cand_intake|u_cand_skid"),
    ("forward transform, ordinary", "forward ordinary", 0x2ca02c, r"u_fwd_ord"),
    ("forward transform, difference", "forward difference", 0xa6d854, r"u_fwd_bd"),
    ("rate and distortion", "rate, distortion", 0xff7f0e, r"u_rd_ord|u_rd_bd"),
    ("decision, coefficient stores", "decision", 0x8c564b, r"u_decision|u_coef_ord|u_coef_bd"),
    ("quantizer", "quantizer", 0xd62728, r"u_quant"),
    ("level output", "level output", 0x9467bd, r"u_level_out|u_lvl_skid"),
    ("dequantizer", "dequantizer", 0xe377c2, r"u_dequant"),
    ("inverse transform", "inverse transform", 0xf2c12e, r"u_inv_transform"),
    ("reconstruction", "reconstruction", 0x8fa8f0, r"u_recon|u_rec_skid"),
    ("register file", "register file", 0x7b4173, r"u_regs|u_axil_reset_sync"),
    ("SRAM capture, write registers", "", 0x555555, r"u_\w+_ram\d?"),
]
UNTRACED_COLOUR = 0xc4c4c4

INTERFACES = [
    ("source", 0x2b5fb4, r"src_"),
    ("candidate", 0x0e8a96, r"cand_"),
    ("reconstruction", 0xb03a2e, r"rec_"),
    ("levels", 0x6a3d9a, r"lvl_"),
    ("AXI4-Lite", 0x7b4173, r"s_axil_"),
    ("clocks", 0x000000, r"(axil_)?clk$"),
    ("scan and reset", 0x606060, r"scan_|test_mode|(axil_)?rst_n"),
]

# Nets wider than this (clock roots, resets, scan enable) say nothing about a
# cell's unit, so they carry no votes.
VOTE_FANOUT = 16


# LEF
# Sizes of sites and cells, the cells that the picture leaves out, and the
# edge of each block that carries its signal pins.
def read_lef(paths):
    sizes, pin_edges, skipped, blocks = {}, {}, set(), set()
    for path in paths:
        macro, pin_boxes, in_pin = None, [], False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE"):
                macro, pin_boxes, in_pin = words[1], [], False
            elif macro is None:
                continue
            elif words[0] == "SIZE" and not in_pin:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "CLASS" and set(words[1:3]) & {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}:
                skipped.add(macro)
            elif words[0] == "PIN":
                in_pin = words[1] not in ("VDD", "VSS")
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "RECT" and in_pin:
                pin_boxes.append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if macro in blocks and pin_boxes:
                    low = min(min(box[1], box[3]) for box in pin_boxes)
                    pin_edges[macro] = "south" if low < sizes[macro][1] / 2 else "north"
                macro, in_pin = None, False
    return sizes, pin_edges, skipped


sizes, macro_pin_edges, skipped_masters = read_lef(lef_paths)


# DEF
def statements(path):
    section, text = None, []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section, text = words[0], None if words[0] == "NETS" else []
            else:
                yield "HEAD", stripped
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "NETS":
            # The routing is not read, only the connection list that opens each net.
            if stripped.startswith("- "):
                text = [stripped.split(" + ")[0]]
                if "+" in stripped or stripped.endswith(";"):
                    yield section, " ".join(text)
                    text = None
            elif text is not None:
                if stripped.startswith("+") or stripped.startswith(";"):
                    yield section, " ".join(text)
                    text = None
                else:
                    text.append(stripped.split(" + ")[0])
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(text)
            text = []


number = r"(-?\d+(?:\.\d+)?)"
point = r"\(\s*" + number + r"\s+" + number + r"\s*\)"
die, rows, components, pins, blockages, nets = None, [], {}, {}, [], []
design, dbu_per_micron = "", 1000
for section, text in statements(def_path):
    if section == "HEAD":
        words = text.split()
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            corners = [(int(x), int(y)) for x, y in re.findall(point, text)]
            die = db.Box(*corners[0], *corners[1])
        elif words[0] == "ROW":
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    elif section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+" + point + r"\s+(\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    elif section == "PINS":
        if "USE POWER" in text or "USE GROUND" in text:
            continue
        name = text.split()[1]
        place = re.search(r"(?:PLACED|FIXED)\s+" + point, text)
        shape = re.search(r"LAYER\s+\S+\s+" + point + r"\s*" + point, text)
        if place and shape:
            x1, y1, x2, y2 = (int(value) for value in shape.groups())
            pins[name] = (int(place.group(1)), int(place.group(2)), max(x2 - x1, y2 - y1))
    elif section == "BLOCKAGES" and text.split()[1] == "LAYER":
        corners = [(int(x), int(y)) for x, y in re.findall(point, text)]
        if len(corners) == 2:
            blockages.append(db.Box(*corners[0], *corners[1]))
    elif section == "NETS":
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        nets.append([instance for instance, _ in connections if instance != "PIN"])

if die is None or not components or not pins or not nets or not blockages:
    sys.exit(f"picture: {def_path} lacks a die area, components, pins, nets or routing blockages")
micron = dbu_per_micron

ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}


# A DEF location is the lower left corner of the instance after its orientation.
def placement(master, x, y, orient):
    width, height = (round(value * micron) for value in sizes[master])
    rotation = ORIENTATIONS[orient]
    corner = db.Box(0, 0, width, height).transformed(rotation).p1
    return db.Trans(x - corner.x, y - corner.y) * rotation, db.Box(0, 0, width, height)


# CELLS BY UNIT
# Registers and other named cells are the seeds. Every other cell takes the
# unit that most of its already assigned neighbours have, found outward from
# the seeds one net at a time.
unit_patterns = [re.compile(pattern) for *_, pattern in UNITS]
unit_of, unmatched = {}, collections.Counter()
cells = []
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        sys.exit(f"picture: {name} is a {master}, which no LEF describes")
    if master in skipped_masters or master in macro_pin_edges:
        continue
    cells.append(name)
    if "." not in name:
        continue
    prefix = name.split(".")[0]
    for index, pattern in enumerate(unit_patterns):
        if pattern.fullmatch(prefix):
            unit_of[name] = index
            break
    else:
        unmatched[prefix] += 1

cell_set = set(cells)
neighbour_nets = [[instance for instance in net if instance in cell_set] for net in nets]
neighbour_nets = [net for net in neighbour_nets if 1 < len(net) <= VOTE_FANOUT]
seeds = len(unit_of)
rounds = []
while True:
    votes = collections.defaultdict(collections.Counter)
    for net in neighbour_nets:
        units = [unit_of[instance] for instance in net if instance in unit_of]
        if not units:
            continue
        for instance in net:
            if instance not in unit_of:
                votes[instance].update(units)
    if not votes:
        break
    for instance, counts in votes.items():
        unit_of[instance] = counts.most_common(1)[0][0]
    rounds.append(len(votes))

untraced = len(cells) - len(unit_of)
print(f"picture: {len(cells)} cells, {seeds} named by unit, {rounds[0] if rounds else 0} beside them, "
      f"{sum(rounds[1:])} further out in {max(len(rounds) - 1, 0)} rounds, "
      f"{untraced} untraced ({100.0 * untraced / len(cells):.1f}%)")
for prefix, count in sorted(unmatched.items()):
    print(f"picture: prefix {prefix} ({count} cells) is in no unit")
unit_counts = collections.Counter(unit_of.values())
for index, (label, *_) in enumerate(UNITS):
    print(f"picture: {unit_counts[index]:6d} cells in {label}")

# PORTS BY INTERFACE
interface_patterns = [re.compile(pattern) for *_, pattern in INTERFACES]
ports = []
for name, (x, y, size) in sorted(pins.items()):
    base = name.split("[")[0]
    interface = next((index for index, pattern in enumerate(interface_patterns) if pattern.match(base)), None)
    if interface is None:
        print(f"picture: port {name} is in no interface")
        continue
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    ports.append((interface, min(distances, key=distances.get), x, y, size))
edge_labels = collections.defaultdict(set)
for interface, edge, *_ in ports:
    edge_labels[edge].add(INTERFACES[interface][0])

# DRAWING
# The picture is drawn in microns and its margins and marks are set in pixels.
# Text is KLayout's bitmap font, which stays sharp at this size, about 8 pixels
# a character and 13 a line.
character, line = 8, 13
margin_left, margin_right = (22 + character * max(map(len, edge_labels[edge]), default=0) for edge in ("west", "east"))
margin_top, margin_bottom = 34, 30
scale = die.width() / micron / (width - margin_left - margin_right)


def pixels(count):
    return round(count * scale * micron)


layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(design or "TOP")
layer_list = []


def new_layer(fill, pattern=0, background=None):
    index = layout.layer(len(layer_list) + 1, 0)
    layer_list.append((index, fill, fill if background is None else background, pattern))
    return top.shapes(index)


# KLayout marks each text's origin with a dot in the layer's frame colour, so a
# text layer's frame colour is the background that its texts sit on.
def text(shapes, string, x, y, halign=db.Text.HAlignLeft, valign=db.Text.VAlignBottom):
    label = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
    label.halign, label.valign = halign, valign
    shapes.insert(label)


def ring(shapes, box, inside, outside):
    shapes.insert(db.Region(box.enlarged(outside, outside)) - db.Region(box.enlarged(-inside, -inside)))


# CELLS
unit_shapes = [new_layer(colour) for *_, colour, _ in UNITS]
untraced_shapes = new_layer(UNTRACED_COLOUR)
bin_size = 20 * micron
columns_grid, rows_grid = die.width() // bin_size + 1, die.height() // bin_size + 1
density = numpy.zeros((len(UNITS), rows_grid, columns_grid))
for name in cells:
    trans, outline = placement(*components[name])
    box = outline.transformed(trans)
    if name not in unit_of:
        untraced_shapes.insert(box)
        continue
    unit_shapes[unit_of[name]].insert(box)
    grid_row, grid_column = (box.center().y - die.bottom) // bin_size, (box.center().x - die.left) // bin_size
    density[unit_of[name], grid_row, grid_column] += box.area()

# MACROS
# The black strip marks the long edge that carries the macro's pins.
macro_fill = 0xf1ede2
macro_shapes = new_layer(macro_fill)
macro_frame_shapes = new_layer(0x404040)
macro_pin_shapes = new_layer(0x000000)
macro_text = new_layer(0x000000, background=macro_fill)
macro_boxes = []
for name, (master, x, y, orient) in sorted(components.items()):
    if master not in macro_pin_edges:
        continue
    trans, outline = placement(master, x, y, orient)
    box = outline.transformed(trans)
    macro_boxes.append(box)
    macro_shapes.insert(box)
    ring(macro_frame_shapes, box, pixels(1), 0)
    strip = db.Box(outline.left, outline.bottom, outline.right, outline.bottom + pixels(3))
    if macro_pin_edges[master] == "north":
        strip = db.Box(outline.left, outline.top - pixels(3), outline.right, outline.top)
    macro_pin_shapes.insert(strip.transformed(trans))
    text(macro_text, name.split(".")[0], box.center().x, box.center().y, db.Text.HAlignCenter, db.Text.VAlignCenter)

# KEEP-OUT AND OUTLINES
# The keep-out is where the DEF blocks routing layers. Its placement blockage
# lies inside it and is not drawn.
core = db.Box()
for site, x, y, count_x, step_x in rows:
    core += db.Box(x, y, x + count_x * step_x, y + round(sizes[site][1] * micron))
keepout = db.Region(blockages)
keepout.merge()
keepout_shapes = new_layer(0xd00000, pattern=7)
keepout_shapes.insert(keepout)
keepout_frame_shapes = new_layer(0xd00000)
for polygon in keepout.each():
    ring(keepout_frame_shapes, polygon.bbox(), pixels(2), 0)
keepout_box = max((polygon.bbox() for polygon in keepout.each()), key=lambda box: box.area())
keepout_lines = ["monitor", "keep-out"]
half_width = pixels(character * max(len(string) for string in keepout_lines) + 4) // 2
half_height = pixels(line * len(keepout_lines) + 2) // 2
center = keepout_box.center()
new_layer(0xffffff).insert(db.Box(center.x - half_width, center.y - half_height, center.x + half_width,
                                  center.y + half_height))
keepout_text = new_layer(0x000000, background=0xffffff)
for number_in_list, string in enumerate(keepout_lines):
    y = center.y + pixels(line) * (len(keepout_lines) / 2 - number_in_list - 0.5)
    text(keepout_text, string, center.x, y, db.Text.HAlignCenter, db.Text.VAlignCenter)

die_shapes = new_layer(0x000000)
ring(die_shapes, die, 0, pixels(2))
core_shapes = new_layer(0x909090)
ring(core_shapes, core, pixels(1), 0)

# UNIT LABELS
# Each label goes where its unit is densest over a window of the label's size,
# clear of macros, the keep-out and the labels placed before it.
plate_shapes = new_layer(0xffffff)
plate_frame_shapes = [new_layer(colour) for *_, colour, _ in UNITS]
label_shapes = new_layer(0x000000, background=0xffffff)
blocked = numpy.zeros((rows_grid, columns_grid), dtype=bool)
for box in macro_boxes + [polygon.bbox() for polygon in keepout.each()]:
    blocked[max(box.bottom - die.bottom, 0) // bin_size:(box.top - die.bottom) // bin_size + 1,
            max(box.left - die.left, 0) // bin_size:(box.right - die.left) // bin_size + 1] = True
order = sorted(range(len(UNITS)), key=lambda unit: -density[unit].sum())
for unit in order:
    name = UNITS[unit][1]
    if not name or density[unit].sum() == 0:
        continue
    span_x = -(-pixels(character * len(name) + 6) // bin_size)
    span_y = -(-pixels(line + 4) // bin_size)
    total = numpy.pad(density[unit], ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    window = total[span_y:, span_x:] - total[:-span_y, span_x:] - total[span_y:, :-span_x] + total[:-span_y, :-span_x]
    taken = numpy.pad(blocked, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    overlap = taken[span_y:, span_x:] - taken[:-span_y, span_x:] - taken[span_y:, :-span_x] + taken[:-span_y, :-span_x]
    window[overlap > 0] = -1
    row, column = numpy.unravel_index(window.argmax(), window.shape)
    blocked[row:row + span_y, column:column + span_x] = True
    x = die.left + (column + span_x / 2) * bin_size
    y = die.bottom + (row + span_y / 2) * bin_size
    half_width, half_height = pixels(character * len(name) + 4) // 2, pixels(line + 2) // 2
    plate = db.Box(round(x) - half_width, round(y) - half_height, round(x) + half_width, round(y) + half_height)
    plate_shapes.insert(plate)
    ring(plate_frame_shapes[unit], plate, pixels(2), 0)
    text(label_shapes, name, x, y, db.Text.HAlignCenter, db.Text.VAlignCenter)

# PIN BANDS
# Each port is a tick outside its edge, and each interface a band under its
# ticks, labelled once at the middle of its span.
interface_shapes = [new_layer(colour) for _, colour, _ in INTERFACES]
spans = collections.defaultdict(list)
for interface, edge, x, y, size in ports:
    spans[(interface, edge)].append(y if edge in ("west", "east") else x)
    length, half = pixels(10), max(size, pixels(1)) // 2
    ticks = {
        "west": db.Box(die.left - length, y - half, die.left, y + half),
        "east": db.Box(die.right, y - half, die.right + length, y + half),
        "south": db.Box(x - half, die.bottom - length, x + half, die.bottom),
        "north": db.Box(x - half, die.top, x + half, die.top + length),
    }
    interface_shapes[interface].insert(ticks[edge])

for (interface, edge), positions in sorted(spans.items()):
    low, high = min(positions) - pixels(1), max(positions) + pixels(1)
    middle, band, gap = (low + high) / 2, pixels(4), pixels(13)
    name, shapes = INTERFACES[interface][0], interface_shapes[interface]
    if edge == "west":
        shapes.insert(db.Box(die.left - band, low, die.left, high))
        text(label_shapes, name, die.left - gap, middle, db.Text.HAlignRight, db.Text.VAlignCenter)
    elif edge == "east":
        shapes.insert(db.Box(die.right, low, die.right + band, high))
        text(label_shapes, name, die.right + gap, middle, db.Text.HAlignLeft, db.Text.VAlignCenter)
    elif edge == "south":
        shapes.insert(db.Box(low, die.bottom - band, high, die.bottom))
        text(label_shapes, name, middle, die.bottom - gap, db.Text.HAlignCenter, db.Text.VAlignTop)
    else:
        shapes.insert(db.Box(low, die.top, high, die.top + band))
        text(label_shapes, name, middle, die.top + gap, db.Text.HAlignCenter, db.Text.VAlignBottom)

# LEGEND
def solid(shapes):
    return lambda swatch: shapes.insert(swatch)


def macro_swatch(swatch):
    macro_shapes.insert(swatch)
    macro_pin_shapes.insert(db.Box(swatch.left, swatch.bottom, swatch.right, swatch.bottom + pixels(3)))
    ring(macro_frame_shapes, swatch, pixels(1), 0)


def keepout_swatch(swatch):
    keepout_shapes.insert(swatch)
    ring(keepout_frame_shapes, swatch, pixels(2), 0)


def outline_swatch(swatch):
    ring(die_shapes, swatch, 0, pixels(2))
    ring(core_shapes, swatch, pixels(1), 0)


entries = [(label, solid(unit_shapes[index])) for index, (label, *_) in enumerate(UNITS)]
if untraced:
    entries.append((f"not traced (nets over {VOTE_FANOUT} pins only)", solid(untraced_shapes)))
entries += [("SRAM macro, black on its pin edge", macro_swatch),
            ("process and temperature monitor keep-out", keepout_swatch),
            ("die and core outline", outline_swatch)]
legend_columns = 3
legend_rows = -(-len(entries) // legend_columns)
legend_left = die.left - pixels(margin_left - 10)
legend_top = die.bottom - pixels(margin_bottom + 4)
swatch_width, swatch_height, row_height = pixels(16), pixels(10), pixels(line + 4)
x = legend_left
for column in range(legend_columns):
    column_entries = entries[column * legend_rows:(column + 1) * legend_rows]
    for row, (label, draw) in enumerate(column_entries):
        y = legend_top - (row + 1) * row_height
        draw(db.Box(x, y, x + swatch_width, y + swatch_height))
        text(label_shapes, label, x + swatch_width + pixels(6), y + swatch_height / 2, db.Text.HAlignLeft,
             db.Text.VAlignCenter)
    x += swatch_width + pixels(6 + character * max(len(label) for label, _ in column_entries) + 24)

caption = [f"{design}, {os.path.basename(def_path)}: {len(cells)} cells, fill cells and power grid left out.",
           f"Registers are coloured by instance name, other cells by most of their neighbours on nets of up to "
           f"{VOTE_FANOUT} pins."]
caption_y = legend_top - (legend_rows + 1) * row_height
for string in caption:
    text(label_shapes, string, legend_left, caption_y, db.Text.HAlignLeft, db.Text.VAlignCenter)
    caption_y -= pixels(line + 2)

# IMAGE
view = lay.LayoutView()
settings = {"background-color": "#ffffff", "grid-visible": "false", "grid-show-ruler": "false",
            "text-visible": "true", "text-lazy-rendering": "false", "text-color": "#000000",
            "text-font": "0", "default-font-size": "0"}
for key, value in settings.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern in layer_list:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color, node.frame_color, node.dither_pattern, node.width = fill, frame, pattern, 0
    view.insert_layer(view.end_layers(), node)

area = db.DBox(die.left / micron - margin_left * scale, caption_y / micron - 4 * scale,
               die.right / micron + margin_right * scale, die.top / micron + margin_top * scale)
height = round(area.height() / scale)
view.save_image_with_options(png_path, width, height, 0, 1, 0, area, False)
print(f"picture: {png_path}, {width} x {height} pixels, {os.path.getsize(png_path)} bytes")
