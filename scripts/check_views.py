import argparse
import os
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the views were written from")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--timing", action="append", default=[], metavar="CORNER=FILE",
                    help="the block's own timing of the named paths at that corner")
parser.add_argument("--inputs", nargs="+", required=True, help="input ports whose checks are compared")
parser.add_argument("--outputs", nargs="+", required=True, help="output ports whose delays are compared")
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--keepout-um", type=float, required=True, help="side of the south-east keep-out")
arguments = parser.parse_args()

passed = 0
failed = 0
CHIP_LAYER = "TopMetal2"


def verdict(name, ok, detail):
    global passed, failed
    print(f"{'pass' if ok else 'FAIL':4} {name:28} {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def listing(items, limit=6):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def summary():
    print(f"views: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


class Unparsed(Exception):
    pass


# FILES
def pairs(values, option):
    result = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            sys.exit(f"FAIL {option} {value} is not CORNER=FILE")
        result[corner] = path
    return result


liberties = pairs(arguments.liberty, "--liberty")
timings = pairs(arguments.timing, "--timing")
corners = list(liberties)
files = [arguments.lef, arguments.netlist, arguments.def_file] + list(liberties.values()) + list(timings.values())
missing = [path for path in files if not os.path.isfile(path)]
for path in missing:
    verdict("file", False, f"{path} is missing")
if not corners or sorted(corners) != sorted(timings):
    verdict("corners", False, f"Liberty for {sorted(corners)} but own timing for {sorted(timings)}")
if failed:
    summary()


# LEF
# Every statement that the abstract writer uses is known here. Anything else
# stops the check, because it could hold a pin shape that would go unread.
def read_lef(path):
    macro = {"pins": {}}
    dbu = None
    pin = None
    port_layer = None
    obs_layer = None
    section = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        try:
            if section == "units":
                if keyword == "DATABASE":
                    dbu = int(words[2])
                elif line == "END UNITS":
                    section = None
                else:
                    raise Unparsed
            elif section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif keyword == "USE":
                    pin["use"] = words[1].lower()
                elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                    pass
                elif keyword == "PORT":
                    section = "port"
                elif keyword == "END" and words[1] == pin["name"]:
                    section = "macro"
                else:
                    raise Unparsed
            elif section == "port":
                if keyword == "LAYER":
                    port_layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and port_layer:
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                    pin["shapes"].append((port_layer, box))
                elif keyword == "CLASS":
                    pass
                elif line == "END":
                    section = "pin"
                    port_layer = None
                else:
                    raise Unparsed
            elif section == "obs":
                if keyword == "LAYER":
                    obs_layer = words[1]
                    macro.setdefault("obstructed", set()).add(obs_layer)
                elif keyword == "RECT" and len(words) == 5:
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                    macro.setdefault("obstructions", []).append((obs_layer, box))
                elif line == "END":
                    section = "macro"
                else:
                    raise Unparsed
            elif section == "macro":
                if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                    pass
                elif keyword == "ORIGIN":
                    if float(words[1]) != 0 or float(words[2]) != 0:
                        raise Unparsed
                elif keyword == "SIZE":
                    macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                elif keyword == "END" and words[1] == macro["name"]:
                    section = None
                else:
                    raise Unparsed
            else:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    pass
                elif line == "UNITS":
                    section = "units"
                elif keyword == "MACRO":
                    macro["name"] = words[1]
                    section = "macro"
                elif line == "END LIBRARY":
                    break
                else:
                    raise Unparsed
        except (Unparsed, IndexError, ValueError):
            raise Unparsed(f"{path}:{number}: {line}")
    if dbu is None or "size" not in macro:
        raise Unparsed(f"{path}: no UNITS or SIZE")
    return macro


# DEF
# Only the header and the PINS section are read. Pin shapes are turned by the
# pin's orientation and moved to its place, in nanometres from the die corner.
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def(path):
    design = {"pins": {}}
    dbu = None
    text = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise Unparsed(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = points
                elif line.startswith("PINS "):
                    in_pins = True
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
    if dbu is None or "die" not in design or not in_pins:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1000 / dbu
    die_x, die_y = design["die"][0], design["die"][1]
    design["size"] = (round((design["die"][2] - die_x) * scale), round((design["die"][3] - die_y) * scale))

    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: pin statement {statement.strip()[:80]}")
        pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
        design["pins"][words[1]] = pin
        ports = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unparsed(f"{path}: pin {pin['name']} at {' '.join(words[index:index + 4])}")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index + 2].lower()
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                box = words[index + 3:index + 11]
                if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                    raise Unparsed(f"{path}: pin {pin['name']} layer {' '.join(box)}")
                ports[-1]["shapes"].append((words[index + 2], [int(box[1]), int(box[2]), int(box[5]), int(box[6])]))
                index += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports or words[index + 2] != "(" or words[index + 5] != ")":
                    raise Unparsed(f"{path}: pin {pin['name']} placement")
                ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise Unparsed(f"{path}: pin {pin['name']} keyword {keyword}")
        for port in ports:
            if port["place"] is None:
                raise Unparsed(f"{path}: pin {pin['name']} has a shape without a placement")
            x, y, orientation = port["place"]
            a, b, c, d = TURNS[orientation]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners_x = [a * px + b * py + x for px, py in ((x0, y0), (x1, y1))]
                corners_y = [c * px + d * py + y for px, py in ((x0, y0), (x1, y1))]
                box = (min(corners_x) - die_x, min(corners_y) - die_y, max(corners_x) - die_x, max(corners_y) - die_y)
                pin["shapes"].append((layer, tuple(round(value * scale) for value in box)))
    return design


# NETLIST
# The top module's port declarations, with bus bits expanded.
def read_netlist(path, top):
    ports = {}
    header = []
    state = "before"
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if state == "before":
            if re.match(rf"module\s+{re.escape(top)}\s*\(", line):
                state = "header"
                line = line.split("(", 1)[1]
            else:
                continue
        if state == "header":
            header += [name.strip() for name in line.split(")")[0].split(",") if name.strip()]
            if ")" in line:
                state = "declarations"
            continue
        if not line:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if re.match(r"(wire|supply0|supply1)\b|\S+\s+\S+\s*\(", line):
            break
        raise Unparsed(f"{path}:{number}: {line}")
    if state != "declarations":
        raise Unparsed(f"{path}: no module {top}")
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(header) != declared:
        raise Unparsed(f"{path}: header ports {listing(set(header) ^ declared)} without a declaration")
    return ports


# LIBERTY
# A small reader of groups and attributes, which fails on anything it can't
# take apart.
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.names[:1] == [name])]


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}: cannot read at {text[position:position + 40]!r}")
        if not match.group().isspace():
            tokens.append(match.group().strip('"') if match.group().startswith('"') else match.group())
        position = match.end()

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unparsed(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unparsed(f"{path}: text ends at {token}")
        if tokens[index + 1] == ":":
            end = tokens.index(";", index) if ";" in tokens[index:index + 4] else index + 3
            stack[-1].attributes[token] = tokens[index + 2]
            index = end + 1 if tokens[end] == ";" else end
            continue
        if tokens[index + 1] != "(":
            raise Unparsed(f"{path}: unexpected {token} {tokens[index + 1]}")
        close = tokens.index(")", index)
        values = [value for value in tokens[index + 2:close] if value != ","]
        following = tokens[close + 1] if close + 1 < len(tokens) else ";"
        if following == "{":
            group = Group(token, values)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1].attributes.setdefault(token, []).append(values)
            index = close + 2 if following == ";" else close + 1
    if len(stack) != 1:
        raise Unparsed(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(library, top):
    cells = library.find("cell", top)
    if len(cells) != 1:
        raise Unparsed(f"no cell {top} in library {library.names}")
    cell = cells[0]
    types = {group.names[0]: group for group in library.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise Unparsed(f"bus {bus.names[0]} without its type")
        high, low = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
        step = 1 if high >= low else -1
        bits = {f"{bus.names[0]}[{bit}]" for bit in range(low, high + step, step)}
        for pin in bus.find("pin"):
            name = pin.names[0]
            if name not in bits:
                raise Unparsed(f"bus {bus.names[0]} holds pin {name}")
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[name] = pin
        for name in bits - set(pins):
            pins[name] = Group("pin", [name])
            pins[name].attributes["direction"] = bus.attributes.get("direction")
    return cell, pins


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(library, table, point):
    """Interpolates a table as a timer does, linearly between index points."""
    if table.names == ["scalar"]:
        return numbers(table.attributes["values"][0][0])[0]
    templates = library.find("lu_table_template", table.names[0])
    if len(templates) != 1:
        raise Unparsed(f"no template {table.names[0]}")
    template = templates[0]
    axes = []
    for axis in (1, 2):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        if variable not in point:
            raise Unparsed(f"template {table.names[0]} indexed by {variable}")
        index = table.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
        axes.append((numbers(index[0][0]), point[variable]))
    rows = [numbers(row) for row in table.attributes["values"][0]]

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        position = 0
        while position < len(index) - 2 and value > index[position + 1]:
            position += 1
        fraction = (value - index[position]) / (index[position + 1] - index[position])
        return [(position, 1 - fraction), (position + 1, fraction)]

    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * values[position] for position, weight in weights(*axes[0]))
    return sum(weight_1 * weight_2 * rows[row][column]
               for row, weight_1 in weights(*axes[0]) for column, weight_2 in weights(*axes[1]))


# OWN TIMING
def read_timing(path):
    arcs = {"arc": {}, "derated": {}}
    missing_ports = []
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if not words:
            continue
        fields = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        if words[0] == "missing" and "port" in fields:
            missing_ports.append(fields["port"])
        elif words[0] in arcs and len(fields) == len(words) - 1 and "value" in fields:
            key = (fields["port"], fields["clock_pin"], fields["check"], fields["edge"])
            arcs[words[0]][key] = fields
        else:
            raise Unparsed(f"{path}:{number}: {raw.strip()}")
    return arcs, missing_ports


# PHYSICAL VIEWS
try:
    lef = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    ports = read_netlist(arguments.netlist, arguments.top)
except Unparsed as error:
    verdict("unparsed", False, str(error))
    summary()

verdict("lef macro", lef.get("name") == arguments.top, f"MACRO {lef.get('name')}")
size = lef["size"]
verdict("lef size", size == layout["size"],
        f"LEF {size[0] / 1000} x {size[1] / 1000} um, DEF die {layout['size'][0] / 1000} x {layout['size'][1] / 1000} um")

lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}
lef_supplies = set(lef["pins"]) - lef_signals
def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("power", "ground")}
def_supplies = set(layout["pins"]) - def_signals
verdict("pin names", lef_signals == def_signals == set(ports) and lef_supplies == def_supplies,
        f"{len(lef_signals)} signal pins in the LEF, {len(def_signals)} in the DEF, {len(ports)} netlist port bits, "
        f"supplies {listing(lef_supplies)}"
        + (f"; not in all three: {listing((lef_signals | def_signals | set(ports)) - (lef_signals & def_signals & set(ports)))}"
           if not lef_signals == def_signals == set(ports) else "")
        + (f"; supplies differ from the DEF's {listing(def_supplies)}" if lef_supplies != def_supplies else ""))

common = lef_signals & def_signals & set(ports)
wrong = [name for name in common
         if not lef["pins"][name]["direction"] == layout["pins"][name]["direction"] == ports[name]]
wrong += [name for name in lef_supplies & def_supplies
          if lef["pins"][name]["direction"] != layout["pins"][name]["direction"]]
counts = Counter(ports[name] for name in common)
differences = [f"{name} LEF {lef['pins'][name]['direction']} DEF {layout['pins'][name]['direction']} netlist {ports.get(name)}"
               for name in wrong]
verdict("pin directions", not wrong,
        ", ".join(f"{count} {direction}" for direction, count in sorted(counts.items()))
        + (f"; differ: {listing(differences)}" if wrong else ""))


def sides(shapes, width, height):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0:
            found.add("west")
        if x1 >= width:
            found.add("east")
        if y0 <= 0:
            found.add("south")
        if y1 >= height:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


width, height = layout["size"]
both = lef_signals & def_signals
lef_sides = {name: sides(lef["pins"][name]["shapes"], *size) for name in both}
def_sides = {name: sides(layout["pins"][name]["shapes"], width, height) for name in both}
wrong = [name for name in both if lef_sides[name] != def_sides[name] or def_sides[name] == "inside"]
counts = Counter(def_sides.values())
differences = [f"{name} LEF {lef_sides[name]} DEF {def_sides[name]}" for name in wrong]
verdict("pin sides", not wrong,
        ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
        + (f"; differ: {listing(differences)}" if wrong else ""))

both = set(lef["pins"]) & set(layout["pins"])
lef_layers = {name: sorted({layer for layer, _ in lef["pins"][name]["shapes"]}) for name in both}
def_layers = {name: sorted({layer for layer, _ in layout["pins"][name]["shapes"]}) for name in both}
wrong = [name for name in both if lef_layers[name] != def_layers[name] or not def_layers[name]]
counts = Counter("+".join(layers) for layers in def_layers.values())
differences = [f"{name} LEF {'+'.join(lef_layers[name])} DEF {'+'.join(def_layers[name])}" for name in wrong]
verdict("pin layers", not wrong,
        ", ".join(f"{layers} {count}" for layers, count in sorted(counts.items()))
        + (f"; differ: {listing(differences)}" if wrong else ""))

# TopMetal2 belongs to the chip, so the abstract must leave it free.
obstructed = sorted(lef.get("obstructed", set()))
verdict("lef chip layer", CHIP_LAYER not in obstructed, f"obstructions on {', '.join(obstructed) or 'no layer'}")

# The chip places its process and temperature monitor in the south-east
# keep-out, so no obstruction may reach into that square.
width, height = layout["size"]
keepout = round(arguments.keepout_um * 1000)
inside = sorted({layer for layer, (x0, y0, x1, y1) in lef.get("obstructions", [])
                 if x1 > width - keepout and y0 < keepout})
verdict("lef keep-out", bool(obstructed) and not inside,
        f"{arguments.keepout_um:g} um square at the south-east corner: "
        + (f"obstructed on {', '.join(inside)}" if inside else "free on every layer"))

wrong = [name for name in both if sorted(lef["pins"][name]["shapes"]) != sorted(layout["pins"][name]["shapes"])]
verdict("pin shapes", not wrong,
        f"{sum(len(pin['shapes']) for pin in layout['pins'].values())} rectangles"
        + (f"; differ: {listing(wrong)}" if wrong else ", each as in the DEF"))

# LIBERTY PINS
libraries = {}
for corner in corners:
    try:
        library = read_liberty(liberties[corner])
        cell, pins = liberty_pins(library, arguments.top)
    except (Unparsed, KeyError, ValueError, IndexError) as error:
        verdict(f"liberty {corner}", False, f"unparsed: {error}")
        continue
    libraries[corner] = (library, pins)
    load_unit = "".join(sum(library.attributes.get("capacitive_load_unit", []), []))
    time_unit = library.attributes.get("time_unit")
    verdict(f"liberty {corner} units", (time_unit, load_unit) == ("1ns", "1pF"), f"time {time_unit}, load {load_unit}")
    wrong = [name for name in set(pins) & set(ports) if pins[name].attributes.get("direction") != ports[name]]
    supplies = {group.names[0] for group in cell.find("pg_pin")}
    verdict(f"liberty {corner} pins", set(pins) == set(ports) and not wrong and supplies == lef_supplies,
            f"{len(pins)} pins, supplies {listing(supplies)}"
            + (f"; not in both: {listing(set(pins) ^ set(ports))}" if set(pins) != set(ports) else "")
            + (f"; directions differ: {listing(wrong)}" if wrong else "")
            + (f"; LEF supplies {listing(lef_supplies)}" if supplies != lef_supplies else ""))

# ARCS
# Input slew and clock slew are those of the own timing (0 ns without a
# driving cell). The load is the constraints' own (set_load) plus the output
# pin's capacitance, which a timer adds to the net of the pin that drives it.
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("max", "rise"): "cell_rise", ("max", "fall"): "cell_fall",
          ("min", "rise"): "cell_rise", ("min", "fall"): "cell_fall"}
tolerance = arguments.tolerance_ps / 1000
for corner in corners:
    try:
        own, missing_ports = read_timing(timings[corner])
    except (Unparsed, KeyError) as error:
        verdict(f"timing {corner}", False, f"unparsed: {error}")
        continue
    for port in missing_ports:
        verdict(f"timing {corner} {port}", False, "no path in the own timing")
    if corner not in libraries:
        continue
    library, pins = libraries[corner]
    for port in arguments.inputs + arguments.outputs:
        checks = ("setup", "hold") if port in arguments.inputs else ("max", "min")
        keys = sorted(key for key in own["arc"] if key[0] == port)
        if not keys and port not in missing_ports:
            verdict(f"timing {corner} {port}", False, "not in the own timing")
        if port not in pins:
            verdict(f"timing {corner} {port}", False, "no such Liberty pin")
            continue
        related = {group.attributes.get("related_pin") for group in pins[port].find("timing")
                   if group.attributes.get("timing_type") in [TIMING_TYPES[check] for check in checks]}
        for clock_pin in related - {key[1] for key in keys}:
            verdict(f"timing {corner} {port}", False, f"Liberty arc from {clock_pin}, which the own timing lacks")
        for key in keys:
            _, clock_pin, check, edge = key
            figures = own["arc"][key]
            pin_capacitance = pins[port].attributes.get(f"{edge}_capacitance", pins[port].attributes.get("capacitance", 0))
            point = {"related_pin_transition": float(figures["clock_slew"]),
                     "constrained_pin_transition": float(figures.get("slew", "nan")),
                     "input_net_transition": float(figures["clock_slew"]),
                     "total_output_net_capacitance": float(figures.get("load", "nan")) + float(pin_capacitance)}
            groups = [group for group in pins[port].find("timing")
                      if group.attributes.get("related_pin") == clock_pin
                      and group.attributes.get("timing_type") == TIMING_TYPES[check]]
            name = f"timing {corner} {port} {check} {edge}"
            try:
                values = [table_value(library, table, point)
                          for group in groups for table in group.find(TABLES[(check, edge)])]
            except (Unparsed, KeyError, ValueError, IndexError) as error:
                verdict(name, False, f"unparsed: {error}")
                continue
            if not values:
                verdict(name, False, f"no {TIMING_TYPES[check]} {TABLES[(check, edge)]} arc from {clock_pin} in the Liberty")
                continue
            # Parallel arcs are read as a timer reads them: the latest for a late
            # delay and for a check, the earliest for an early delay.
            value = min(values) if check == "min" else max(values)
            difference = value - float(figures["value"])
            detail = f"Liberty {value:.5f} ns, own {float(figures['value']):.5f} ns"
            if check in ("max", "min"):
                derated = own["derated"].get(key, {}).get("value", "nan")
                detail += f" without derate ({float(derated):.5f} with)"
            verdict(name, abs(difference) <= tolerance, f"{detail}, {difference * 1000:+.1f} ps")

summary()
