"""Cells, flip-flops and area by unit from a synthesis cell report kept by module."""
import re
import sys

UNITS = ["rdo_fwd_transform", "rdo_rd_estimate", "rdo_cand_intake", "rdo_coef_store",
         "rdo_quant", "rdo_dequant", "rdo_inv_transform", "rdo_recon", "rdo_decision",
         "rdo_level_out", "rdo_axil_regs"]


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": {}, "subs": {}}
            continue
        if name is None or name == "design hierarchy":
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+)$", line)
        if cell:
            count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            modules[name]["cells"][master] = (count, area)
            continue
        sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if sub and sub.group(2) not in ("ports", "submodules"):
            modules[name]["subs"][sub.group(2)] = int(sub.group(1))
    return modules


def kind(master):
    if master.startswith("RM_"):
        return "macro"
    if re.search(r"_(buf|dlygate)", master) or re.search(r"_tie(hi|lo)$", master):
        return "buffer"
    if re.search(r"_s?df|_dl", master):
        return "flop"
    return "logic"


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    figures = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0}
    for master, (count, area) in modules[name]["cells"].items():
        k = kind(master)
        if k == "macro":
            continue
        figures["area"] += area
        if k == "buffer":
            figures["buffers"] += count
            continue
        figures["cells"] += count
        if k == "flop":
            figures["flops"] += count
    for sub, count in modules[name]["subs"].items():
        below = totals(modules, sub, memo)
        for key in figures:
            figures[key] += count * below[key]
    memo[name] = figures
    return figures


def main():
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"no module {top} in {sys.argv[1]}")
    memo = {}
    rows = {unit: {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0, "instances": 0} for unit in UNITS}
    rest = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0, "instances": 0}
    own = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0}
    for master, (count, area) in modules[top]["cells"].items():
        k = kind(master)
        if k == "macro":
            continue
        own["area"] += area
        if k == "buffer":
            own["buffers"] += count
        else:
            own["cells"] += count
            own["flops"] += count if k == "flop" else 0
    for key in own:
        rest[key] += own[key]
    for sub, count in modules[top]["subs"].items():
        base = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", sub)
        figures = totals(modules, sub, memo)
        target = rows[base] if base in rows else rest
        target["instances"] += count
        for key in ("cells", "flops", "area", "buffers"):
            target[key] += count * figures[key]
    rows["the rest"] = rest
    whole = totals(modules, top, memo)
    print(f"{'unit':<20} {'inst':>4} {'cells':>7} {'flops':>6} {'area um2':>11}")
    for unit, figures in rows.items():
        print(f"{unit:<20} {figures['instances']:>4} {figures['cells']:>7} {figures['flops']:>6} {figures['area']:>11.0f}")
    print(f"{'total':<20} {'':>4} {whole['cells']:>7} {whole['flops']:>6} {whole['area']:>11.0f}")
    print(f"cells exclude {whole['buffers']} buffers and ties; area includes them")
    check = sum(r["cells"] for r in rows.values())
    if check != whole["cells"]:
        sys.exit(f"unit cells add up to {check}, not {whole['cells']}")


main()
