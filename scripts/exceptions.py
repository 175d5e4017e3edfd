#!/usr/bin/env python3
"""Timing exceptions of every level and sign-off mode, with the endpoints each covers."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

SCRIPT = "scripts/exceptions.tcl"
PATH_COMMANDS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups"}
# A reason may name what proves an exception that cuts a path inside one clock, such as
# "assertion fifo_pointer_gray" or "proof update_fifo_cdc".
NOTES = ".. Written by hand from here on; a new run keeps this part."
PROOF = re.compile(r"\b(?:assertion|property|proof)\s+`*([A-Za-z_][\w.]*)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="level name, one per netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--libs", action="append", required=True, help="Liberty files of the level, space-separated")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL=FILE",
                        help="time LEVEL with FILE in every mode instead of its configuration's SDC")
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--record", help="reStructuredText record to write")
    parser.add_argument("--layouts", default="", help="commit of the layouts, for the record")
    parser.add_argument("--proofs", nargs="*", default=["tb", "tests"], help="folders searched for named proofs")
    return parser.parse_args()


def modes_of(level):
    path = f"signoff/{level}.toml"
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    modes = config.get("mode", [])
    if not modes:
        raise ValueError(f"{path} has no [[mode]]")
    return [(mode["name"], mode["sdc"], mode.get("vars", {})) for mode in modes]


def read_table(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            rows.append(line.rstrip("\n").split("\t"))
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} stops before its end")
    return rows


def source_line(site):
    """The command at FILE:LINE and the comment that gives its reason."""
    path, _, number = site.rpartition(":")
    with open(path) as stream:
        lines = stream.read().split("\n")
    at = int(number) - 1
    command = lines[at].strip()
    while command.endswith("\\") and at + 1 < len(lines):
        at += 1
        command = command[:-1].strip() + " " + lines[at].strip()

    # The comment is the nearest block above, over the other commands of the same group.
    comment = []
    above = int(number) - 2
    while above >= 0:
        text = lines[above].strip()
        if text.startswith("#"):
            comment.insert(0, text.lstrip("#").strip())
        elif comment or not text or text.endswith("{"):
            break
        above -= 1
    # A label alone is no reason; a label over a sentence gives way to the sentence.
    if len(comment) > 1 and not comment[0].endswith("."):
        comment = comment[1:]
    reason = " ".join(comment)
    if not reason.endswith("."):
        reason = ""
    return command, reason


def named_proof(reason, folders):
    """The proof or assertion that the reason names, if some file of the folders holds it."""
    for name in PROOF.findall(reason):
        for folder in folders:
            for root, _, files in os.walk(folder):
                for file in files:
                    try:
                        with open(os.path.join(root, file), errors="replace") as stream:
                            if re.search(rf"\b{re.escape(name)}\b", stream.read()):
                                return name
                    except OSError:
                        continue
    return ""


def run_session(arguments, level, netlist, libs, mode, sdcs, variables, check="", name=""):
    name = name or f"{level}_{mode}"
    table = os.path.join(arguments.out, f"{name}.tsv")
    log = os.path.join(arguments.out, f"{name}.log")
    for stale in (table, log):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ)
    environment.update({
        "EXC_LEVEL": level, "EXC_MODE": mode, "EXC_NETLIST": netlist, "EXC_SDC": " ".join(sdcs),
        "EXC_LIBS": libs, "EXC_OUT": table, "EXC_CHECK": check,
        "EXC_VARS": " ".join(f"{name} {value}" for name, value in variables.items()),
    })
    command = shlex.split(arguments.run) + ["-log", log, SCRIPT]
    started = time.time()
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    seconds = time.time() - started
    failures = []
    if os.path.exists(log):
        with open(log, errors="replace") as stream:
            for line in stream:
                if line.startswith(f"exceptions {level} {mode} FAIL"):
                    failures.append(line.strip().split(" FAIL ", 1)[1])
                elif line.startswith("Error"):
                    failures.append(line.strip())
    if result.returncode != 0:
        failures.append(f"the session ended with exit {result.returncode} (log {log})")
    rows = []
    if not failures:
        try:
            rows = read_table(table)
        except (OSError, ValueError) as error:
            failures.append(str(error))
    return rows, failures, seconds


def open_in_other_modes(arguments, sessions, level, mode, pins, timing, failures):
    """The paths of pins that no other mode of the level times."""
    for (other_level, other), (netlist, libs, sdcs, variables) in sessions.items():
        if other_level != level or other == mode or not pins:
            continue
        check = os.path.join(arguments.out, f"{level}_{mode}_in_{other}.txt")
        with open(check, "w") as stream:
            for end, clock, start in pins:
                stream.write(f"{start}\t{end}\n")
        rows, problems, seconds = run_session(arguments, level, netlist, libs, other, sdcs, variables,
                                              check, f"{level}_{mode}_in_{other}")
        timing.append(f"{level} {mode} paths in {other} {seconds:.0f} s")
        failures += [f"{level} {mode} paths in {other}: {problem}" for problem in problems]
        confirmed = {(row[1], row[2]) for row in rows if row[0] == "confirmed"}
        pins = [(end, clock, start) for end, clock, start in pins if (start, end) not in confirmed]
    return pins


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    arguments = parse_arguments()
    if not (len(arguments.level) == len(arguments.netlist) == len(arguments.libs)):
        sys.exit("exceptions: give one --netlist and one --libs for each --level")
    overrides = dict(item.split("=", 1) for item in arguments.sdc)
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    results = {}
    sessions = {}
    timing = []
    for level, netlist, libs in zip(arguments.level, arguments.netlist, arguments.libs):
        try:
            modes = modes_of(level)
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{level}: {error}")
            continue
        for mode, sdcs, variables in modes:
            if level in overrides:
                sdcs = [overrides[level]]
            sessions[(level, mode)] = (netlist, libs, sdcs, variables)
            rows, problems, seconds = run_session(arguments, level, netlist, libs, mode, sdcs, variables)
            timing.append(f"{level} {mode} {seconds:.0f} s")
            failures += [f"{level} {mode}: {problem}" for problem in problems]
            results[(level, mode)] = (rows, sdcs)

    # exceptions and their reasons
    entries = []
    constants = {}
    timed = {}
    same_clock = {}
    for (level, mode), (rows, sdcs) in results.items():
        timed[(level, mode)] = {row[1] for row in rows if row[0] == "timed"}
        for row in rows:
            if row[0] == "same_clock":
                same_clock.setdefault((level, mode, row[1]), []).append((row[2], row[3], row[4]))
        for row in rows:
            if row[0] == "totals":
                entries.append({"kind": "totals", "level": level, "mode": mode, "before": int(row[1]),
                                "after": int(row[2]), "covered": int(row[3])})
            elif row[0] == "loop":
                failures.append(f"{level} {mode}: the timer cut a loop, {row[1]}")
            elif row[0] == "unmeasured":
                failures.append(f"{level} {mode}: exception {row[1]}: {row[2]}")
            elif row[0] == "constant":
                constants[(level, mode, row[1])] = [int(value) for value in row[2:6]]
            elif row[0] not in ("exception", "mode", "covers", "same_clock", "arc", "timed", "confirmed", "end"):
                failures.append(f"{level} {mode}: unread row {row[0]} in the session's table")
            elif row[0] == "exception":
                _, number, command, site, side, covers, same, *rest = row
                if site == "unknown":
                    failures.append(f"{level} {mode}: {command} from no SDC line")
                    text, reason = command, ""
                else:
                    text, reason = source_line(site)
                entries.append({"kind": "exception", "level": level, "mode": mode, "id": number,
                                "command": command, "site": site.replace(os.getcwd() + os.sep, ""), "text": text,
                                "side": side, "covers": covers, "same": int(same) if same != "-" else 0,
                                "either": int(rest[0]) if rest else None, "reason": reason})

    # A path that starts and ends in one clock may lose its check only with a named proof. A
    # constant that takes one away must leave the endpoint timed in another mode of the level.
    for entry in entries:
        if entry["kind"] != "exception":
            continue
        level, mode = entry["level"], entry["mode"]
        where = f"{level} {mode} {entry['site']}"
        if not entry["reason"]:
            failures.append(f"{where}: {entry['command']} has no written reason")
        entry["verdict"] = "none"
        pins = same_clock.get((level, mode, entry["id"]), [])
        if entry["same"] == 0:
            continue
        proof = named_proof(entry["reason"], arguments.proofs)
        if proof:
            entry["verdict"] = f"{entry['same']}, proof {proof}"
            continue
        if entry["side"] == "constant":
            pins = open_in_other_modes(arguments, sessions, level, mode, pins, timing, failures)
            if not pins:
                entry["verdict"] = f"{entry['same']}, timed in the other mode"
                continue
        entry["verdict"] = f"{entry['same']}, FAIL"
        example = ", ".join(f"{start} to {end} ({clock})" for end, clock, start in pins[:3])
        names = PROOF.findall(entry["reason"])
        named = f"names {', '.join(names)}, which no file under {' or '.join(arguments.proofs)} holds" if names \
            else "names no proof or assertion"
        failures.append(f"{where}: {entry['command']} covers {entry['same']} endpoints of paths inside one "
                        f"clock and {named}, such as {example}")

    # A path exception that matches no path in any mode of its level is dead or misspelt.
    matched = {}
    for entry in entries:
        if entry["kind"] == "exception" and entry["either"] is not None:
            key = (entry["level"], entry["site"])
            matched[key] = matched.get(key, 0) + entry["either"]
    for (level, site), count in matched.items():
        if count == 0:
            failures.append(f"{level} {site}: the exception matches no path in any mode")

    # summary on the terminal
    for entry in entries:
        if entry["kind"] == "exception":
            print(f"exceptions {entry['level']} {entry['mode']} {entry['site']}: {entry['text']} "
                  f"covers {entry['covers']}, inside one clock {entry['verdict']}")
        else:
            print(f"exceptions {entry['level']} {entry['mode']}: {entry['before']} endpoints timed without path "
                  f"exceptions, {entry['after']} with them, {entry['covered']} under path exceptions")
    print(f"exceptions run time: {', '.join(timing)}")
    for failure in failures:
        print(f"exceptions FAIL {failure}")

    if arguments.record and not failures:
        write_record(arguments, entries, constants, timing)
    if failures:
        sys.exit(1)
    print("exceptions PASS")


SIDES = {"max": "setup", "min": "hold", "min_max": "both", "constant": "constant"}


def write_record(arguments, entries, constants, timing):
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    notes = ""
    if os.path.exists(arguments.record):
        with open(arguments.record) as stream:
            notes = stream.read().partition(NOTES)[2]
    netlists = ", ".join(f"``{level}`` {digest(netlist)}" for level, netlist in zip(arguments.level, arguments.netlist))
    lines = [
        "Timing exceptions",
        "=================",
        "",
        f"This record is generated by ``scripts/exceptions.py`` (``make exceptions``) at commit ``{commit}``, from",
        f"the routed netlists of the layouts of commit ``{arguments.layouts or commit}``. A new run rewrites all but",
        "the notes at the end.",
        "",
        "Every level is timed at SS on its routed netlist, the top with the partitions' timing views, in each",
        "mode of its sign-off configuration. An exception covers the endpoints of the paths that it matches",
        "on the checks it names, with the delay limits in place and no false path, and a constant covers the",
        "endpoints of the paths through the arcs that it alone turns off. \"Inside one clock\" counts the",
        "endpoints of covered paths that start and end in the same clock.",
        "",
        f"Netlists by SHA-256 prefix: {netlists}. Sessions: {', '.join(timing)}.",
        "",
    ]
    for level in arguments.level:
        title = f"``{level}``"
        lines += [title, "-" * len(title), ""]
        rows = []
        constant_rows = []
        reasons = []
        for entry in entries:
            if entry["kind"] != "exception" or entry["level"] != level:
                continue
            line = entry["site"].rpartition(":")[2]
            either = "-" if entry["either"] is None else entry["either"]
            rows.append([entry["mode"], line, f"``{entry['text']}``", SIDES.get(entry["side"], entry["side"]),
                         entry["covers"], either, entry["verdict"]])
            figures = constants.get((level, entry["mode"], entry["id"]))
            if figures:
                constant_rows.append([entry["mode"], line, *figures])
            reason = (line, entry["reason"])
            if reason not in reasons:
                reasons.append(reason)
        order = {mode: place for place, mode in enumerate(dict.fromkeys(row[0] for row in rows))}
        rows.sort(key=lambda row: (order[row[0]], int(row[1])))
        constant_rows.sort(key=lambda row: (order[row[0]], int(row[1])))
        lines += table(["mode", "line", "exception", "checks", "endpoints", "either side", "inside one clock"], rows)
        lines += ["", "Constants in detail:", ""]
        lines += table(["mode", "line", "endpoints below", "arcs off", "of them checks", "left untimed"], constant_rows)
        lines.append("")
        for entry in entries:
            if entry["kind"] == "totals" and entry["level"] == level:
                lines.append(f"In {entry['mode']} mode {entry['after']} endpoints are timed, {entry['before']} "
                             f"before the false paths, and {entry['covered']} lie under a path exception.")
        summed = sum(row[5] for row in rows if row[5] != "-")
        lines += ["", f"The path exceptions' endpoints on either side, summed over the modes, come to {summed}.", ""]
        lines += ["Reasons by line, from the comments beside them:", ""]
        for line, reason in sorted(reasons, key=lambda item: int(item[0])):
            lines.append(f"- {line}: {reason}")
        lines.append("")
    lines.append(NOTES)
    with open(arguments.record, "w") as stream:
        stream.write("\n".join(lines) + (notes or "\n"))


if __name__ == "__main__":
    main()
