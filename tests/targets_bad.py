#!/usr/bin/env python3
"""The target check must pass a good layout and miss on each bad one below, in the right row."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def rotate_first_sram(text):
    return re.sub(r"(fakeram\S* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)", r"\1E", text, count=1)


def unmirror_sram(text):
    return re.sub(r"(fakeram\S* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN\b", r"\1N", text, count=1)


def pin_location(text, pin):
    pattern = re.compile(rf"(- {re.escape(pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+ -?\d+)( \) \S+ ;)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"targets_bad: FAIL, no pin {pin} in the DEF")
    return pattern, match


def swap_pins(text):
    first, first_match = pin_location(text, "scan_in[0]")
    second, second_match = pin_location(text, "scan_in[1]")
    text = first.sub(lambda m: m.group(1) + second_match.group(2) + m.group(3), text, count=1)
    return second.sub(lambda m: m.group(1) + first_match.group(2) + m.group(3), text, count=1)


def lift_pin(text):
    pattern, match = pin_location(text, "scan_in[0]")
    x, y = match.group(2).split()
    return pattern.sub(lambda m: f"{m.group(1)}{x} {int(y) + 20000}{m.group(3)}", text, count=1)


def all_slvt(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = re.sub(r"_ASAP7_75t_[RL] ", "_ASAP7_75t_SL ", text[start:end])
    return text[:start] + components + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="a level's good final DEF")
    parser.add_argument("--level", default="kdt_tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in OpenROAD")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.layout):
        print(f"targets_bad: FAIL, cannot read {args.layout}")
        sys.exit(1)
    text = open(args.layout).read()

    cases = [
        ("good", None, None),
        ("rotated_sram", rotate_first_sram, "macro orientation"),
        ("unmirrored_sram", unmirror_sram, "macro orientation"),
        ("swapped_pins", swap_pins, "pin order"),
        ("pin_off_edge", lift_pin, "pin side"),
        ("all_slvt", all_slvt, "SLVT share"),
        ("missing_def", "missing", None),
    ]
    wrong = 0
    for name, change, row in cases:
        layout = os.path.join(args.out, f"{name}.def")
        if change is None:
            layout = args.layout
        elif change != "missing":
            mutant = change(text)
            if mutant == text:
                raise SystemExit(f"targets_bad: FAIL, case {name} changed nothing")
            with open(layout, "w") as out:
                out.write(mutant)
        environment = dict(os.environ, TARGETS_LEVEL=args.level, TARGETS_DEF=layout,
                           TARGETS_OUT=os.path.join(args.out, f"{name}.txt"))
        run = subprocess.run(shlex.split(args.run) + ["scripts/check_targets.tcl"], env=environment,
                             capture_output=True, text=True)
        if change not in (None, "missing") and os.path.exists(layout):
            os.remove(layout)
        lines = [line for line in run.stdout.splitlines() if not line.startswith("[")]
        verdict = [line for line in lines if line.startswith("check_targets")]
        rows = [line for line in lines if row and line.startswith(row) and line.rstrip().endswith("MISS")]
        if change is None:
            right = run.returncode == 0 and verdict and "PASS" in verdict[-1]
        else:
            right = run.returncode == 1 and verdict and "FAIL" in verdict[-1] and (row is None or rows)
        wrong += 0 if right else 1
        print(f"case {name}: exit {run.returncode}, {'as expected' if right else 'WRONG'}")
        for line in rows + verdict:
            print(f"  {line}")
        if not right:
            print("\n".join(f"  {line}" for line in (lines + run.stderr.splitlines())[-20:]))
    if wrong:
        print(f"targets_bad: FAIL, {wrong} of {len(cases)} cases wrong")
        sys.exit(1)
    print(f"targets_bad: PASS, the good layout passed and {len(cases) - 1} bad inputs failed")


if __name__ == "__main__":
    main()
