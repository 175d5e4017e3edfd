#!/usr/bin/env python3
"""Fixed cells and supply wiring of a revision's layout against the base's"""

import argparse
import collections
import re
import sys


def section(text, name, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        raise ValueError("%s: no %s section" % (path, name))
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement


def components(text, path):
    cells = {}
    for statement in statements(section(text, "COMPONENTS", path)):
        tokens = statement.split()
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        cells[tokens[1]] = (tokens[2], status, x, y, orient)
    return cells


# A special net's wiring as a multiset of its segments, each a path or a
# via with its layer, width and shape.
SEGMENT_START = re.compile(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW ")


def special_wiring(text, path):
    nets = {}
    for statement in statements(section(text, "SPECIALNETS", path)):
        name = statement.split()[1]
        pieces = SEGMENT_START.split(statement)
        segments = [re.sub(r" \+ USE \S+$", "", piece.strip()) for piece in pieces[1:]]
        nets[name] = collections.Counter(segments)
    return nets


def vias(text):
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if match is None:
        return {}
    return {statement.split()[1]: statement for statement in statements(match.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="base revision's final DEF")
    parser.add_argument("--revision", required=True, help="revision's final DEF")
    parser.add_argument("--show", type=int, default=10, help="differences printed")
    args = parser.parse_args()

    try:
        with open(args.base) as file:
            base_text = file.read()
        with open(args.revision) as file:
            revision_text = file.read()
        base_cells = components(base_text, args.base)
        revision_cells = components(revision_text, args.revision)
        base_wiring = special_wiring(base_text, args.base)
        revision_wiring = special_wiring(revision_text, args.revision)
    # A file or section that can't be read ends with 2, apart from a difference.
    except (OSError, ValueError) as error:
        print("frozen layout %s: FAIL, can't read: %s" % (args.level, error))
        return 2

    faults = []

    # fixed cells
    fixed = {name: cell for name, cell in base_cells.items() if cell[1] == "FIXED"}
    if not fixed:
        faults.append("the base holds no fixed cell")
    for name, cell in sorted(fixed.items()):
        other = revision_cells.get(name)
        if other is None:
            faults.append("fixed cell %s (%s) is missing" % (name, cell[0]))
        elif other != cell:
            faults.append("fixed cell %s: base %s, revision %s" % (name, " ".join(cell), " ".join(other)))
    masters = collections.Counter(cell[0] for cell in fixed.values())

    # supply wiring
    if not base_wiring:
        faults.append("the base holds no special net")
    if sorted(base_wiring) != sorted(revision_wiring):
        faults.append("special nets: base %s, revision %s" % (sorted(base_wiring), sorted(revision_wiring)))
    segment_count = 0
    for name, segments in sorted(base_wiring.items()):
        segment_count += sum(segments.values())
        other = revision_wiring.get(name, collections.Counter())
        for segment in sorted((segments - other).elements()):
            faults.append("%s: base segment missing: %s" % (name, segment))
        for segment in sorted((other - segments).elements()):
            faults.append("%s: segment not in the base: %s" % (name, segment))

    # definitions of the vias that the supply wiring uses
    base_vias = vias(base_text)
    revision_vias = vias(revision_text)
    used = {token for segments in base_wiring.values() for segment in segments for token in segment.split()
            if token in base_vias}
    for name in sorted(used):
        if revision_vias.get(name) != base_vias[name]:
            faults.append("via %s: base %s, revision %s" % (name, base_vias[name], revision_vias.get(name)))

    summary = "%d fixed cells (%s), %d special nets with %d segments, %d vias" % (
        len(fixed), ", ".join("%s %d" % item for item in sorted(masters.items())),
        len(base_wiring), segment_count, len(used))
    if faults:
        for fault in faults[:args.show]:
            print("  " + fault)
        print("frozen layout %s: FAIL, %d differences, in %s" % (args.level, len(faults), summary))
        return 1
    print("frozen layout %s: PASS, %s as in the base" % (args.level, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
