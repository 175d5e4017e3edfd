#!/usr/bin/env python3
"""The stand-alone SDC check must pass a good file and fail on each damaged copy below."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def one_match(pattern, text, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"handoff_sdc_bad: FAIL, case {name} finds no line to damage")
    return match


def move_output_budget(text):
    match = one_match(r"^set_output_delay (-?[0-9.]+) (.* -max .*)$", text, "output_budget")
    value = float(match.group(1)) + 30.0
    return text[:match.start()] + f"set_output_delay {value:.4f} {match.group(2)}" + text[match.end():]


def move_input_hold(text):
    match = one_match(r"^set_input_delay (-?[0-9.]+) (.* -min .*)$", text, "input_hold")
    value = float(match.group(1)) - 5.0
    return text[:match.start()] + f"set_input_delay {value:.4f} {match.group(2)}" + text[match.end():]


def ideal_clocks(text):
    return re.sub(r"^set_propagated_clock .*\n", "", text, flags=re.M)


def sourced_procedures(text):
    return text.replace("current_design", "source /opt/signoff/sdc.tcl\ncurrent_design", 1)


def reference_pin(text):
    match = one_match(r"^(set_input_delay .* -add_delay) (\[get_ports .*)$", text, "reference_pin")
    line = f"{match.group(1)} -reference_pin [get_pins {{{{nothing/CLK}}}}] {match.group(2)}"
    return text[:match.start()] + line + text[match.end():]


def dropped_case_analysis(text):
    return re.sub(r"^set_case_analysis .*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="a good stand-alone SDC")
    parser.add_argument("--reference", required=True, help="the slack figures of the project's SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script in the timer")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.sdc):
        print(f"handoff_sdc_bad: FAIL, cannot read {args.sdc}")
        sys.exit(1)
    text = open(args.sdc).read()

    cases = [
        ("good", None),
        ("output_budget", move_output_budget),
        ("input_hold", move_input_hold),
        ("ideal_clocks", ideal_clocks),
        ("sourced_procedures", sourced_procedures),
        ("reference_pin", reference_pin),
        ("no_case_analysis", dropped_case_analysis),
        ("missing_sdc", "missing"),
    ]
    wrong = 0
    for name, change in cases:
        sdc = os.path.join(args.out, f"{name}.sdc")
        if change is None:
            sdc = args.sdc
        elif change != "missing":
            damaged = change(text)
            if damaged == text:
                raise SystemExit(f"handoff_sdc_bad: FAIL, case {name} changed nothing")
            with open(sdc, "w") as out:
                out.write(damaged)
        environment = dict(os.environ, SDC_CHECK=sdc, SDC_REFERENCE=args.reference)
        run = subprocess.run(shlex.split(args.run) + ["scripts/handoff_sdc_check.tcl"], env=environment,
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith("handoff_sdc_check")]
        failed = [line for line in lines if " FAIL " in line]
        if change is None:
            right = run.returncode == 0 and lines and lines[-1].endswith(" PASS")
        else:
            right = run.returncode != 0 and bool(failed)
        wrong += 0 if right else 1
        print(f"case {name}: exit {run.returncode}, {'as expected' if right else 'WRONG'}")
        for line in (failed[:3] if failed else lines[-1:]):
            print(f"  {line}")
        if not right:
            print("\n".join(f"  {line}" for line in (run.stdout.splitlines() + run.stderr.splitlines())[-20:]))
    if wrong:
        print(f"handoff_sdc_bad: FAIL, {wrong} of {len(cases)} cases wrong")
        sys.exit(1)
    print(f"handoff_sdc_bad: PASS, the good file passed and {len(cases) - 1} damaged copies failed")


if __name__ == "__main__":
    main()
