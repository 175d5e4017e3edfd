#!/usr/bin/env python3
"""The frozen layout check on damaged copies of a revision's final DEF"""

import argparse
import os
import re
import subprocess
import sys


def first_line(lines, pattern, start=0):
    for index in range(start, len(lines)):
        if re.search(pattern, lines[index]):
            return index
    raise ValueError("no line matches %s" % pattern)


def move_macro(lines):
    index = first_line(lines, r"^\s*- \S+ fakeram_256x64 .*FIXED")
    lines[index] = re.sub(r"\( (\d+) ", lambda m: "( %d " % (int(m.group(1)) + 54), lines[index], count=1)


def turn_macro(lines):
    index = first_line(lines, r"^\s*- \S+ fakeram_256x64 .*FIXED")
    lines[index] = re.sub(r"\) (N|FN) ;", lambda m: ") %s ;" % ("FN" if m.group(1) == "N" else "N"), lines[index])


def drop_tap(lines):
    del lines[first_line(lines, r"^\s*- \S+ TAPCELL_\S+ .*FIXED")]


def drop_segment(lines):
    start = first_line(lines, r"^SPECIALNETS ")
    del lines[first_line(lines, r"^\s*NEW M5 ", start)]


def shift_stripe(lines):
    start = first_line(lines, r"^SPECIALNETS ")
    index = first_line(lines, r"^\s*NEW M6 .*STRIPE \( \d+ ", start)
    lines[index] = re.sub(r"STRIPE \( (\d+) ", lambda m: "STRIPE ( %d " % (int(m.group(1)) + 48), lines[index])


def widen_via(lines):
    start = first_line(lines, r"^VIAS ")
    index = first_line(lines, r"\+ CUTSIZE \d+", start)
    lines[index] = re.sub(r"\+ CUTSIZE (\d+)", lambda m: "+ CUTSIZE %d" % (int(m.group(1)) + 2), lines[index])


def drop_grid(lines):
    start = first_line(lines, r"^SPECIALNETS ")
    end = first_line(lines, r"^END SPECIALNETS", start)
    del lines[start:end + 1]


DAMAGES = [move_macro, turn_macro, drop_tap, drop_segment, shift_stripe, widen_via, drop_grid]


def check(args, revision):
    return subprocess.run([sys.executable, "scripts/frozen_layout.py", "--level", args.level, "--base", args.base,
                           "--revision", revision, "--show", "2"]).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.revision) as file:
        good = file.read().split("\n")

    misses = []
    if check(args, args.revision) != 0:
        misses.append("the good layout")
    for damage in DAMAGES:
        lines = list(good)
        damage(lines)
        path = os.path.join(args.out, "%s_%s.def" % (args.level, damage.__name__))
        with open(path, "w") as file:
            file.write("\n".join(lines))
        print("bad input %s:" % damage.__name__)
        if check(args, path) == 0:
            misses.append(damage.__name__)
        os.remove(path)

    if misses:
        print("frozen layout bad inputs: FAIL, wrong verdict on %s" % ", ".join(misses))
        return 1
    print("frozen layout bad inputs: PASS, the good layout passed and all %d bad ones failed" % len(DAMAGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
