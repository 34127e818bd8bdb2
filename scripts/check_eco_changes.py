import re
import sys

SHARE_LIMIT = 2.0          # percent of the instances, added and resized together


def fill_cells():
    with open("flow/settings.tcl") as settings:
        match = re.search(r"^set fill_cells \{([^}]*)\}", settings.read(), re.M)
    if not match:
        sys.exit("FAIL settings: no fill_cells in flow/settings.tcl")
    return set(match.group(1).split())


def components(path, fill):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"FAIL read: no units or components in {path}")
    cells = {}
    statements = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(statements) != int(section.group(1)):
        sys.exit(f"FAIL read: {path} lists {section.group(1)} components and holds {len(statements)}")
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or not place:
            sys.exit(f"FAIL read: unparsed component in {path}: {statement[:80]}")
        name, master = match.group(1), match.group(2)
        if master in fill:
            continue
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    return cells, int(units.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_eco_changes.py BASE.def ECO.def")
    fill = fill_cells()
    base, units = components(sys.argv[1], fill)
    eco, eco_units = components(sys.argv[2], fill)
    if units != eco_units:
        sys.exit("FAIL read: the two layouts use different units")

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in base if name in eco and eco[name][0] != base[name][0])
    moved = []
    for name in sorted(set(base) & set(eco)):
        master, x, y, orient = base[name]
        new_master, new_x, new_y, new_orient = eco[name]
        if (x, y, orient) != (new_x, new_y, new_orient):
            distance = ((new_x - x) ** 2 + (new_y - y) ** 2) ** 0.5 / units
            moved.append((name, distance, name in resized))
    share = 100.0 * (len(added) + len(resized)) / len(base)

    print(f"eco changes: {len(added)} added, {len(resized)} resized, {len(removed)} removed, "
          f"{len(moved)} moved, of {len(base)} instances")
    failed = False
    if removed:
        failed = True
        print(f"FAIL removed: {len(removed)} cells, first {removed[0]}")
    else:
        print("pass removed: no cell of the commercial layout is gone")
    if share > SHARE_LIMIT:
        failed = True
        print(f"FAIL share: {share:.2f}% of the instances added or resized, over {SHARE_LIMIT}%")
    else:
        print(f"pass share: {share:.3f}% of the instances added or resized, at most {SHARE_LIMIT}%")
    unresized = [entry for entry in moved if not entry[2]]
    for name, distance, _ in unresized:
        failed = True
        print(f"FAIL moved: {name} moved {distance:.2f} um without being resized")
    if not unresized:
        legalized = [entry for entry in moved if entry[2]]
        print(f"pass moved: no existing cell moved except {len(legalized)} resized to legalize")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
