#!/usr/bin/env python3
"""Cells and flops per unit of each level, written as a reStructuredText fragment."""
import argparse
import hashlib
import json
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

LEVELS = ["kdt_tile", "kdt_rebuild", "kdt_top"]
PARTITIONS = {"kdt_tile", "kdt_rebuild"}
TILES = 4
OWN = "(own)"

# Shortwing-KDT requirements, Estimates
ESTIMATES = {"kdt_tile": 22000, "kdt_rebuild": 18000, "kdt_top": 10000}
ENGINE_ESTIMATE = 116000
ENGINE_MACROS = 63

# The tile's search unit is listed by its parts as well. Parts below this
# many cells (its clock gates) stay in the unit's own row.
PARTS_OF = {"kdt_tile": "u_search"}
SMALLEST_PART = 50
REGISTER_GROUP_MIN = 100

MACRO = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
HOLD = re.compile(r"^HB\d")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class NetlistError(Exception):
    pass


def read_cells(path):
    """Cell type and instance name of every cell in a flat netlist."""
    if not path.is_file():
        raise NetlistError(f"{path}: no such netlist")
    text = path.read_text()
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, a flat netlist has exactly one")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise NetlistError(f"{path}: no endmodule, the file is cut short")

    cells = []
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        kind, name = match.group(1), match.group(2).lstrip("\\")
        if not (LIBRARY_CELL.search(kind) or MACRO.match(kind) or kind in PARTITIONS):
            raise NetlistError(f"{path}: {name} is a {kind}, which is no cell of the kit")
        cells.append((kind, name))
    if not any(LIBRARY_CELL.search(kind) for kind, _ in cells):
        raise NetlistError(f"{path}: no standard cells")
    return cells


def kind_of(cell):
    if MACRO.match(cell):
        return "macros"
    if cell in PARTITIONS:
        return "partitions"
    if PHYSICAL.match(cell):
        return "physical"
    return "cells"


def unit_of(name, prefix=""):
    """The first instance on the name's path below prefix, with its generate scopes."""
    if prefix:
        if not name.startswith(prefix + "."):
            return None
        name = name[len(prefix) + 1:]
    parts = name.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:depth + 1])
    return OWN


def group_of(unit):
    """Instances that differ only in generate indices share a row."""
    return re.sub(r"\[\d+\]", "[*]", unit)


def count(cells):
    totals = Counter()
    for kind, _ in cells:
        totals[kind_of(kind)] += 1
        if FLOP.match(kind):
            totals["flops"] += 1
        if HOLD.match(kind):
            totals["hold"] += 1
    return totals


def count_units(cells, prefix=""):
    units = {}
    for kind, name in cells:
        unit = unit_of(name, prefix)
        if unit is None:
            continue
        totals = units.setdefault(unit, Counter())
        totals[kind_of(kind)] += 1
        if FLOP.match(kind):
            totals["flops"] += 1
    return units


def register_groups(cells, unit):
    """Flops of a unit's own logic, by register name without indices."""
    groups = Counter()
    for kind, name in cells:
        if FLOP.match(kind) and unit_of(name, unit) == OWN:
            base = name[len(unit) + 1:].split("$", 1)[0]
            groups[re.sub(r"\[\d+\]", "[*]", base)] += 1
    return groups


def placed_cells(report_path, def_path, level):
    """Sign-off's placed cells, from a placement run on this DEF."""
    if not report_path.is_file():
        raise NetlistError(f"{report_path}: no placement report for {level}")
    report = json.loads(report_path.read_text())
    try:
        figure = report["checks"]["placement"]["figures"]["placed_cells"]["value"]
    except (KeyError, TypeError):
        raise NetlistError(f"{report_path}: no placed_cells figure of the placement check")
    judged = {Path(path).name: digest for path, digest in report.get("inputs", {}).items()
              if path.endswith(f"{level}/final.def")}
    if not def_path.is_file():
        raise NetlistError(f"{def_path}: no such DEF")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if judged.get("final.def") != digest:
        raise NetlistError(f"{report_path}: the placement run judged another DEF than {def_path}")
    return int(figure)


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def number(value):
    return f"{value:,}" if value else ""


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def level_section(level, units_cells, flat_cells, routed_cells, placed):
    units = count_units(units_cells)
    groups = {}
    for unit, totals in units.items():
        if totals["cells"] == 0 and totals["macros"] == 0:
            continue
        entry = groups.setdefault(group_of(unit), [0, Counter()])
        entry[0] += 1
        entry[1].update(totals)

    kept, flat, routed = count(units_cells), count(flat_cells), count(routed_cells)
    if routed["cells"] != placed:
        raise NetlistError(f"{level}: {routed['cells']:,} routed cells with signals, "
                           f"sign-off's placement check counts {placed:,}")

    rows = []
    order = sorted(groups, key=lambda g: (g == OWN, -groups[g][1]["cells"]))
    for group in order:
        instances, totals = groups[group]
        label = "own logic" if group == OWN else f"``{group}``"
        rows.append([label, "" if group == OWN else instances, number(totals["cells"]), number(totals["flops"]),
                     number(totals["macros"])])
    rows.append(["total, hierarchy kept", "", number(kept["cells"]), number(kept["flops"]),
                 number(kept["macros"])])
    rows.append(["total, flat synthesis", "", number(flat["cells"]), number(flat["flops"]),
                 number(flat["macros"])])
    rows.append(["routed, with signals", "", number(routed["cells"]), number(routed["flops"]),
                 number(routed["macros"])])

    kept_flops = {unit: totals["flops"] for unit, totals in units.items() if totals["flops"]}
    flat_flops = {unit: totals["flops"] for unit, totals in count_units(flat_cells).items()
                  if totals["flops"]}
    if kept_flops == flat_flops:
        flops_text = "Every unit has the same flops in both netlists, whose registers keep their names."
    else:
        moved = sorted(set(kept_flops) ^ set(flat_flops)
                       | {u for u in kept_flops if kept_flops[u] != flat_flops.get(u)})
        flops_text = (f"The flops of {len(moved)} units differ between the two netlists "
                      f"({', '.join(f'``{u}``' for u in moved)}).")

    growth = kept["cells"] - flat["cells"]
    lines = table(f"Cells per unit of ``{level}``",
                   ["unit", "instances", "cells", "flops", "macros"], rows)
    text = (f"The synthesis with every module kept has {growth:,} cells more than the flow's "
            f"flat synthesis ({100.0 * growth / flat['cells']:.1f}%), because no logic is shared "
            f"or simplified across the borders of the units. {flops_text}")
    if level == "kdt_top":
        text += " The four tiles and the rebuild partition are black boxes and are not counted."
    text += (f" The routed netlist holds {routed['cells'] - flat['cells']:,} cells more than the "
             f"flat synthesis, and {routed['hold']:,} of its cells are hold buffers (``HB``). Its "
             f"{routed['cells']:,} cells with signals, without taps, fill and decap, are the placed "
             f"cells of sign-off's placement check.")
    lines += paragraph(text)

    unit = PARTS_OF.get(level)
    if unit:
        lines += parts_section(level, unit, units_cells)
    return lines, flat, routed


def parts_section(level, unit, cells):
    parts = count_units(cells, unit)
    small = sorted(p for p, t in parts.items() if p != OWN and t["cells"] < SMALLEST_PART)
    own = Counter(parts.get(OWN, Counter()))
    for part in small:
        own.update(parts.pop(part))
    parts[OWN] = own
    rows = []
    for part in sorted(parts, key=lambda p: (p == OWN, -parts[p]["cells"])):
        label = f"``{unit}`` own logic" if part == OWN else f"``{unit}.{part}``"
        rows.append([label, number(parts[part]["cells"]), number(parts[part]["flops"])])
    lines = table(f"Parts of ``{unit}`` in ``{level}``", ["part", "cells", "flops"], rows)
    if small:
        lines += paragraph(f"The own row of ``{unit}`` includes {len(small)} instances of under "
                           f"{SMALLEST_PART} cells each ({', '.join(f'``{p}``' for p in small)}).")

    groups = register_groups(cells, unit)
    rows = []
    rest = 0
    for name, flops in groups.most_common():
        if flops >= REGISTER_GROUP_MIN:
            rows.append([f"``{name}``", number(flops)])
        else:
            rest += flops
    rows.append([f"other registers ({sum(1 for f in groups.values() if f < REGISTER_GROUP_MIN)})",
                 number(rest)])
    lines += table(f"Flops of the own logic of ``{unit}`` by register", ["register", "flops"], rows)
    return lines


def engine_section(flat, routed):
    tile, rebuild, top = (routed[level] for level in LEVELS)
    rows = []
    for level, copies in (("kdt_tile", TILES), ("kdt_rebuild", 1), ("kdt_top", 1)):
        label = "``kdt_top`` own" if level == "kdt_top" else f"``{level}``"
        rows.append([label, copies, number(copies * ESTIMATES[level]),
                     number(copies * flat[level]["cells"]), number(copies * routed[level]["cells"]),
                     copies * routed[level]["macros"]])
    estimate = sum(c * ESTIMATES[level] for level, c in zip(LEVELS, (TILES, 1, 1)))
    if estimate != ENGINE_ESTIMATE:
        raise NetlistError(f"the level estimates add up to {estimate:,}, not {ENGINE_ESTIMATE:,}")
    synthesized = TILES * flat["kdt_tile"]["cells"] + flat["kdt_rebuild"]["cells"] + flat["kdt_top"]["cells"]
    placed = TILES * tile["cells"] + rebuild["cells"] + top["cells"]
    macros = TILES * tile["macros"] + rebuild["macros"] + top["macros"]
    rows.append(["engine", "", number(estimate), number(synthesized), number(placed), macros])
    if macros != ENGINE_MACROS:
        raise NetlistError(f"the routed levels hold {macros} macros, not {ENGINE_MACROS}")

    lines = table("Cells of the whole engine against the requirements' estimates",
                   ["level", "copies", "estimate", "synthesized", "placed", "macros"], rows)
    lines += paragraph(
        f"As placed, the engine holds {placed:,} cells with signals and {macros} macros, "
        f"{100.0 * (placed - estimate) / estimate:.0f}% over the estimate of {estimate:,} cells. "
        f"Synthesized, it holds {synthesized:,} cells, "
        f"{100.0 * (synthesized - estimate) / estimate:.0f}% over.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="folder of the flow's levels")
    parser.add_argument("--units", type=Path, required=True, help="folder of the hierarchical synthesis")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = [f".. Generated by scripts/unit_sizes.py (make unit-sizes) from commit {args.commit}. "
             f"Do not edit.", "", "Cells per unit", "~~~~~~~~~~~~~~", ""]
    lines += paragraph("Each level is counted by unit from a synthesis that keeps every module, "
                       "beside the flow's flat synthesis and the routed netlist. Cells are "
                       "standard cells, flops included, and macros are counted apart.")
    flat, routed = {}, {}
    try:
        for level in LEVELS:
            placed = placed_cells(args.units / "placement" / level / "report.json",
                                  args.build / level / "final.def", level)
            section, flat[level], routed[level] = level_section(
                level,
                read_cells(args.units / level / "units.v"),
                read_cells(args.build / level / "synth" / "netlist.v"),
                read_cells(args.build / level / "final.v"),
                placed)
            lines += section
        lines += engine_section(flat, routed)
    except NetlistError as error:
        sys.exit(f"unit_sizes: {error}")

    args.out.write_text("\n".join(lines))
    for level in LEVELS:
        print(f"unit_sizes {level}: {flat[level]['cells']:,} synthesized, "
              f"{routed[level]['cells']:,} routed with signals")


if __name__ == "__main__":
    main()
