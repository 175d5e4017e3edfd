#!/usr/bin/env python3
"""The scan flush must pass a good netlist and fail each bad one below with its own fault."""

import argparse
import os
import re
import shlex
import subprocess
import sys

INSTANCE = re.compile(r"^ *(\S+) +(\\\S+ |\S+) *\((.*?)\);$", re.S | re.M)


def mutate(text, cell_pattern, pin, value, pick):
    """Ties a pin of the instances that pick selects, among those of matching cells, to a value."""
    matches = [m for m in INSTANCE.finditer(text) if re.match(cell_pattern, m.group(1))]
    chosen = pick(matches)
    if not chosen:
        raise SystemExit(f"scan_flush_bad: FAIL, no {cell_pattern} instance to change")
    pieces = []
    last = 0
    for match in sorted(chosen, key=lambda m: m.start()):
        body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({value})", match.group(0))
        pieces += [text[last:match.start()], body]
        last = match.end()
    pieces.append(text[last:])
    return "".join(pieces), [m.group(2).strip() for m in chosen]


def skip_flop(text):
    """Feeds the scan input of a middle flop to the flop after it, so the chain is one shorter."""
    flops = [m for m in INSTANCE.finditer(text) if m.group(1).startswith("SDF")]
    by_input = {}
    for match in flops:
        scan_input = re.search(r"\.SI\(([^)]*)\)", match.group(3))
        if scan_input:
            by_input.setdefault(scan_input.group(1), match)
    for match in flops[len(flops) // 2:]:
        scan_input = re.search(r"\.SI\(([^)]*)\)", match.group(3))
        output = re.search(r"\.QN\(([^)]*)\)", match.group(3))
        after = by_input.get(output.group(1)) if output else None
        if scan_input and after:
            body = after.group(0).replace(f".SI({output.group(1)})", f".SI({scan_input.group(1)})")
            return text[:after.start()] + body + text[after.end():], [match.group(2).strip()]
    raise SystemExit("scan_flush_bad: FAIL, no two flops in a row to change")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="a partition's good final netlist")
    parser.add_argument("--level", default="kdt_rebuild")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.netlist):
        print(f"scan_flush_bad: FAIL, cannot read {args.netlist}")
        sys.exit(1)
    text = open(args.netlist).read()

    # The middle flop of the netlist loses its scan input, and a later one
    # takes its clock from the reset pin.
    def middle(matches):
        inside = [m for m in matches if "scan_in" not in m.group(3)]
        return inside[len(inside) // 2:len(inside) // 2 + 1]

    def later(matches):
        return matches[2 * len(matches) // 3:2 * len(matches) // 3 + 1]

    cases = [
        ("good", None, [], "PASS"),
        ("clock_gates_off", ("^ICG", "SE", "1'b0", lambda matches: matches), [], "no pattern"),
        ("broken_chain", ("^SDF", "SI", "1'b0", middle), [], "scan paths after"),
        ("skipped_flop", skip_flop, [], "pattern after"),
        ("second_clock", ("^SDF", "CLK", "rst_core_n", later), [], "flops of clocks clk_core and rst_core_n"),
        ("over_limit", None, ["--limit", "300"], "over 300"),
        ("missing_netlist", "missing", [], "missing or empty"),
    ]
    wrong = 0
    for name, change, options, expected in cases:
        netlist = args.netlist
        changed = ""
        if change == "missing":
            netlist = os.path.join(args.out, name, "final.v")
        elif change:
            if callable(change):
                mutant, instances = change(text)
                changed = f", {instances[0]} left out of its chain"
            else:
                cell, pin, value, pick = change
                mutant, instances = mutate(text, cell, pin, value, pick)
                changed = f", {pin} of {len(instances)} {cell[1:]} cells to {value}"
            os.makedirs(os.path.join(args.out, name), exist_ok=True)
            netlist = os.path.join(args.out, name, "final.v")
            with open(netlist, "w") as out:
                out.write(mutant)
        command = [sys.executable, "scripts/scan_flush.py", "--level", args.level, "--netlist", netlist,
                   "--out", os.path.join(args.out, name, "run"), "--simulator", args.simulator] + options
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.splitlines()
        verdict = [line for line in lines if re.search(r": (PASS|FAIL)\b", line)]
        should_pass = expected == "PASS"
        right = (run.returncode == 0) == should_pass and any(expected in line for line in lines)
        if not should_pass:
            right = right and run.returncode == 1 and bool(verdict) and "FAIL" in verdict[-1]
        wrong += 0 if right else 1
        print(f"case {name}{changed}: exit {run.returncode}, {'as expected' if right else 'WRONG'}")
        for line in lines:
            if expected in line or line in verdict:
                print(f"  {line}")
        if not right:
            print("\n".join(f"  {line}" for line in (lines + run.stderr.splitlines())[-15:]))
    if wrong:
        print(f"scan_flush_bad: FAIL, {wrong} of {len(cases)} cases wrong")
        sys.exit(1)
    print(f"scan_flush_bad: PASS, the good netlist passed and {len(cases) - 1} bad inputs failed")


if __name__ == "__main__":
    main()
