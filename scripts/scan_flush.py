#!/usr/bin/env python3
"""Scan flush of a level's final netlist against the chains traced in it."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict, deque

BENCH = "tests/scan_flush_tb.sv"
PHYSICAL_ONLY = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rd_out_b", "rd_out_a"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.drivers = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# netlist reading

def read_netlist(path, strip_to):
    """Reads a structural netlist into modules and writes a copy without physical-only cells."""
    kept = []
    with open(path) as source:
        for line in source:
            if not PHYSICAL_ONLY.match(line):
                kept.append(line)
    text = "".join(kept)
    if strip_to:
        with open(strip_to, "w") as copy:
            copy.write(text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module, position = parse_module(tokens, position + 1)
        modules[module.name] = module
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse_module(tokens, position):
    module = Module(plain(tokens[position]))
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            span, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if span:
                        module.widths[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                position += 1
            position += 1
        elif word == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left = parse_expression(module, tokens[position + 1:equal])
            right = parse_expression(module, tokens[equal + 1:end])
            for target, source in zip(left, right):
                instance = Instance("assign", f"assign {target}")
                instance.pins = {"A": [source], "Y": [target]}
                module.instances.append(instance)
            position = end + 1
        else:
            position = parse_instance(module, tokens, position)
    return module, position + 1


def parse_instance(module, tokens, position):
    cell = plain(tokens[position])
    position += 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            if depth == 0:
                break
        position += 1
    instance = Instance(cell, plain(tokens[position]))
    position += 2
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = plain(tokens[position + 1])
        depth = 1
        start = position + 3
        position = start
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
        instance.pins[pin] = parse_expression(module, tokens[start:position - 1])
    position += 2
    module.instances.append(instance)
    return position


def parse_expression(module, tokens):
    """Bits of a connection, most significant first; constants as '0' and '1'."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]) if not re.search("[xXzZ?]", digits) else 0
            bits.extend(str((number >> i) & 1) for i in reversed(range(int(width))))
            position += 1
            continue
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                position += 5
            else:
                bits.append(f"{name}[{tokens[position + 1]}]")
                position += 3
        elif token.startswith("\\") or name not in module.widths:
            bits.append(name)
        else:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
    return bits


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]


def index_module(module, modules):
    """Loads and drivers of every net bit, with the pins of submodules bit by bit."""
    for instance in module.instances:
        child = modules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child:
                if pin not in child.ports:
                    raise Failure(f"{module.name}/{instance.name}: {instance.cell} has no port {pin}")
                names = port_bits(child, pin)
                output = child.ports[pin] == "output"
            else:
                names = [pin] * len(bits)
                output = pin in OUTPUT_PINS
            if len(names) != len(bits):
                raise Failure(f"{module.name}/{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
            for name, bit in zip(names, bits):
                if bit in ("0", "1"):
                    continue
                if output:
                    module.drivers[bit] = (instance, name)
                else:
                    module.loads[bit].append((instance, name))


# chain tracing

class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.clock_cache = {}

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def child_pin_net(self, instance, pin_bit):
        """The parent's net on a submodule pin bit such as scan_out[3]."""
        child = self.modules[instance.cell]
        port = pin_bit.split("[")[0]
        names = port_bits(child, port)
        return instance.pins[port][names.index(pin_bit)]

    def next_stops(self, path, net, start):
        """Scan flops and level scan outputs reached from a net through buffers, inverters and
        hierarchy, each with the inversions on the way."""
        stops = []
        seen = set()
        queue = deque([(path, net, 0, 0)])
        while queue:
            path, net, inversions, depth = queue.popleft()
            if (tuple(id(p) for p in path), net) in seen or depth > 40:
                continue
            seen.add((tuple(id(p) for p in path), net))
            module = self.modules[path[-1].cell] if path else self.top
            if net.startswith("scan_out") and net in port_bits_set(module):
                if not path:
                    stops.append(("out", path, net, inversions))
                else:
                    parent_net = self.child_pin_net(path[-1], net)
                    queue.append((path[:-1], parent_net, inversions, depth + 1))
            for instance, pin in module.loads.get(net, []):
                if instance is start:
                    continue
                if instance.cell in self.modules:
                    queue.append((path + [instance], pin, inversions, depth + 1))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    stops.append(("flop", path, instance, inversions))
                elif instance.cell == "assign" or BUFFER.match(instance.cell):
                    output = self.net_of(instance, "Y")
                    if output:
                        queue.append((path, output, inversions, depth + 1))
                elif INVERTER.match(instance.cell):
                    output = self.net_of(instance, "Y")
                    if output:
                        queue.append((path, output, inversions + 1, depth + 1))
        return stops

    def clock_root(self, path, net):
        """Top-level port at the root of a clock net, through the tree, gates and hierarchy."""
        for _ in range(200):
            module = self.modules[path[-1].cell] if path else self.top
            key = (tuple(id(p) for p in path), net)
            if key in self.clock_cache:
                return self.clock_cache[key]
            if net in ("0", "1"):
                return f"constant {net}"
            if module.ports.get(net.split("[")[0]) == "input" and net not in module.drivers:
                if not path:
                    return net
                net = self.child_pin_net(path[-1], net)
                path = path[:-1]
                continue
            driver = module.drivers.get(net)
            if not driver:
                return "undriven"
            instance, pin = driver
            if instance.cell in self.modules:
                path = path + [instance]
                net = pin
                continue
            for source in ("A", "CLK"):
                if source in instance.pins:
                    net = instance.pins[source][0]
                    break
            else:
                return f"{instance.cell} {instance.name}"
        return "loop"

    def flop_clock(self, path, flop):
        key = (tuple(id(p) for p in path), flop.pins["CLK"][0])
        if key not in self.clock_cache:
            self.clock_cache[key] = self.clock_root(path, flop.pins["CLK"][0])
        return self.clock_cache[key]


_port_bit_cache = {}


def port_bits_set(module):
    if module.name not in _port_bit_cache:
        bits = set()
        for port in module.ports:
            bits.update(port_bits(module, port))
        _port_bit_cache[module.name] = bits
    return _port_bit_cache[module.name]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def count_scan_flops(modules, module, counts):
    if module.name in counts:
        return counts[module.name]
    total = 0
    for instance in module.instances:
        if instance.cell in modules:
            total += count_scan_flops(modules, modules[instance.cell], counts)
        elif SCAN_FLOP.match(instance.cell):
            total += 1
    counts[module.name] = total
    return total


def clock_gates(tracer, module, path=()):
    """Every clock gate below a module, with the port or constant that drives its SE pin."""
    gates = []
    for instance in module.instances:
        if instance.cell in tracer.modules:
            gates += clock_gates(tracer, tracer.modules[instance.cell], path + (instance,))
        elif instance.cell.startswith("ICG"):
            name = "/".join([p.name for p in path] + [instance.name])
            gates.append((name, tracer.clock_root(list(path), instance.pins["SE"][0])))
    return gates


def trace_chains(tracer, top, limit):
    chains = []
    faults = []
    stitched = 0
    for scan_in in sorted(port_bits(top, "scan_in"), key=bit_index):
        chain = {"in": scan_in, "bit": bit_index(scan_in), "out": None, "flops": 0, "inversions": 0,
                 "clocks": set(), "fault": None}
        path, net, start = [], scan_in, None
        while True:
            stops = tracer.next_stops(path, net, start)
            if len(stops) != 1:
                where = f"after {chain['flops']} flops" if chain["flops"] else "at its input"
                chain["fault"] = f"{'no' if not stops else len(stops)} scan paths {where}"
                break
            kind, path, target, inversions = stops[0]
            chain["inversions"] += inversions
            if kind == "out":
                chain["out"] = target
                break
            chain["flops"] += 1
            if chain["flops"] > 20000:
                chain["fault"] = "loop"
                break
            inverting = "QN" in target.pins
            chain["inversions"] += 1 if inverting else 0
            chain["clocks"].add(tracer.flop_clock(path, target))
            net = target.pins["QN" if inverting else "Q"][0]
            start = target
        stitched += chain["flops"]
        if chain["fault"] is None and chain["flops"] > limit:
            chain["fault"] = f"{chain['flops']} flops, over {limit}"
        if chain["fault"] is None and len(chain["clocks"]) != 1:
            chain["fault"] = f"flops of clocks {' and '.join(sorted(chain['clocks']))}"
        if chain["fault"]:
            faults.append(f"chain {scan_in}: {chain['fault']}")
        chains.append(chain)
    outputs = [c["out"] for c in chains if c["out"]]
    for out in set(outputs):
        if outputs.count(out) > 1:
            faults.append(f"{outputs.count(out)} chains end on {out}")
    total = count_scan_flops(tracer.modules, top, {})
    if stitched != total:
        faults.append(f"{total - stitched} of {total} scan flops are in no chain")
    return chains, faults, total


# pattern

def chain_pattern(index):
    """A walking one, a 0/1 train and the chain's own number, so a swapped output shows."""
    code = [(index >> bit) & 1 for bit in reversed(range(8))]
    return [0] * 8 + [1] + [0] * 8 + [0, 1] * 8 + code + [1 - bit for bit in code] + [0] * 8


def find_pattern(samples, pattern):
    for delay in range(len(samples) - len(pattern) + 1):
        for polarity in (0, 1):
            if all(samples[delay + k] == str(bit ^ polarity) for k, bit in enumerate(pattern)):
                return delay, polarity
    return None


# simulation files

def cell_models(cell_dir, run_dir, needed):
    """The kit's models come in RVT only; the LVT and SLVT cells are copies renamed by suffix,
    without the UDPs, which they share with the RVT files."""
    files = []
    copies = os.path.join(run_dir, "cells")
    os.makedirs(copies, exist_ok=True)
    sources = sorted(f for f in os.listdir(cell_dir) if re.match(r"asap7sc7p5t_.*_RVT_.*\.v$", f))
    if not sources:
        raise Failure(f"no cell models in {cell_dir}")
    defined = set()
    for source in sources:
        path = os.path.join(cell_dir, source)
        files.append(path)
        text = open(path).read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        stripped = re.sub(r"^primitive.*?^endprimitive", "", text, flags=re.S | re.M)
        for vt in ("L", "SL"):
            copy = os.path.join(copies, source.replace(".v", f"_{vt}.v"))
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", stripped))
            files.append(copy)
            defined.update(re.findall(r"^\s*module\s+(\w+)", open(copy).read(), re.M))
    missing = sorted(cell for cell in needed if cell not in defined)
    return files, defined, missing


def write_wrapper(path, top, chains, cycles, pattern_file):
    """The level with its clocks on the shift clock, resets released and other inputs at 0."""
    lines = [
        "package scan_flush_config;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f'  localparam string PATTERN_FILE = "{pattern_file}";',
        "endpackage",
        "",
        "module scan_flush_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        "  input  logic scan_mode,",
        f"  input  logic [{len(chains) - 1}:0] scan_in,",
        f"  output logic [{len(chains) - 1}:0] scan_out",
        ");",
        "",
        f"  {top.name} u_level (",
    ]
    connections = []
    for port, direction in top.ports.items():
        width = len(port_bits(top, port))
        if port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            value = port
        elif port.startswith("clk"):
            value = "clk"
        elif port.startswith("rst"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist first, then those of its partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_FLUSH_SIM", ""),
                        help="command that runs a file list: SIMULATOR FILE_LIST BENCH RUN_DIR")
    args = parser.parse_args()

    started = time.time()
    run_dir = os.path.abspath(args.out)
    os.makedirs(os.path.join(run_dir, "netlist"), exist_ok=True)
    report = []

    def say(text, show=True):
        if show:
            print(f"scan_flush {args.level}: {text}", flush=True)
        report.append(text)

    def finish(faults):
        seconds = time.time() - started
        for fault in faults:
            say(fault)
        if faults:
            say(f"FAIL, {len(faults)} faults ({seconds:.0f} s)")
        else:
            say(f"PASS ({seconds:.0f} s)")
        with open(os.path.join(run_dir, "report.txt"), "w") as out:
            out.write("\n".join(report) + "\n")
        sys.exit(1 if faults else 0)

    try:
        # netlists
        modules = {}
        stripped = []
        for netlist in args.netlist:
            if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
                raise Failure(f"netlist {netlist} missing or empty")
            copy = os.path.join(run_dir, "netlist", os.path.basename(os.path.dirname(os.path.abspath(netlist)))
                                + "_" + os.path.basename(netlist))
            found = read_netlist(netlist, copy)
            modules.update(found)
            stripped.append(copy)
        if args.level not in modules:
            raise Failure(f"no module {args.level} in {args.netlist[0]}")
        for module in modules.values():
            index_module(module, modules)
        top = modules[args.level]
        for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
            if port not in top.ports:
                raise Failure(f"{args.level} has no port {port}")
        say(f"read {', '.join(args.netlist)} ({time.time() - started:.0f} s)")

        # chains
        tracer = Tracer(modules, top)
        chains, faults, total = trace_chains(tracer, top, args.limit)
        lengths = [c["flops"] for c in chains]
        say(f"{len(chains)} chains, {total} scan flops, lengths {min(lengths)} to {max(lengths)}, "
            f"limit {args.limit}")
        for chain in chains:
            say("chain {:<14} {:<14} {:>4} flops  {:>4} inversions  {:<9} {}".format(
                chain["in"], chain["out"] or "-", chain["flops"], chain["inversions"],
                ",".join(sorted(chain["clocks"])) or "-", chain["fault"] or "traced"), show=False)

        # Clock gates must be forced on by scan_en while the chains shift.
        gates = clock_gates(tracer, top)
        sources = sorted({source for _, source in gates})
        say(f"{len(gates)} clock gates, SE from {', '.join(sources) or 'nothing'}")
        for name, source in gates:
            if source != "scan_en":
                faults.append(f"clock gate {name}: SE from {source}, not scan_en")
        by_clock = defaultdict(int)
        for chain in chains:
            by_clock["/".join(sorted(chain["clocks"])) or "none"] += 1
        say("chains by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items())))

        # pattern
        if sorted(c["bit"] for c in chains) != list(range(len(chains))):
            raise Failure("scan_in bits are not numbered from 0")
        patterns = [chain_pattern(c["bit"]) for c in chains]
        cycles = max(lengths) + len(patterns[0]) + 8
        pattern_file = os.path.join(run_dir, "pattern.mem")
        with open(pattern_file, "w") as out:
            for cycle in range(cycles):
                bits = [p[cycle] if cycle < len(p) else 0 for p in patterns]
                out.write("".join(str(b) for b in reversed(bits)) + "\n")

        # files
        if not args.simulator:
            raise Failure("no simulator command given")
        needed = {instance.cell for module in modules.values() for instance in module.instances
                  if instance.cell not in modules and instance.cell != "assign"}
        files, defined, missing = cell_models(args.cells, run_dir, needed)
        models = []
        for source in sorted(os.listdir(args.models)):
            name = os.path.splitext(source)[0]
            if source.endswith(".sv") and name in needed and name not in defined:
                models.append(os.path.abspath(os.path.join(args.models, source)))
                missing = [cell for cell in missing if cell != name]
        if missing:
            raise Failure(f"no model for {', '.join(missing)}")
        wrapper = os.path.join(run_dir, "scan_flush_dut.sv")
        write_wrapper(wrapper, top, chains, cycles, pattern_file)
        file_list = os.path.join(run_dir, "files.f")
        with open(file_list, "w") as out:
            out.write("\n".join(files + models + stripped + [wrapper, os.path.abspath(BENCH)]) + "\n")

        # run
        command = shlex.split(args.simulator) + [file_list, "scan_flush_tb", run_dir]
        say(f"simulating {cycles} shift cycles: {' '.join(command)}")
        log_path = os.path.join(run_dir, "sim.log")
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        samples = {}
        with open(log_path) as log:
            for line in log:
                match = re.match(r"^scan_out (\d+) ([01xXzZ]+)\s*$", line)
                if match:
                    samples[int(match.group(1))] = match.group(2).lower()
        if status != 0 or len(samples) != cycles:
            tail = open(log_path).read().splitlines()[-15:]
            for line in tail:
                print(f"  {line}")
            raise Failure(f"simulation ended with status {status} after {len(samples)} of {cycles} "
                          f"cycles (log {log_path})")
        say(f"simulated in {time.time() - started:.0f} s from the start")

        # compare
        flushed = 0
        for index, chain in enumerate(chains):
            stream = [samples[t][len(chains) - 1 - chain["bit"]] for t in range(cycles)]
            polarity = chain["inversions"] % 2
            length = chain["flops"]
            expected = [str(bit ^ polarity) for bit in patterns[index]]
            seen = stream[length:length + len(expected)]
            if seen == expected:
                flushed += 1
                continue
            found = find_pattern(stream, patterns[index])
            if found:
                text = f"pattern after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
            else:
                others = [i for i, p in enumerate(patterns) if i != index and find_pattern(stream, p)]
                text = f"pattern of chain {chains[others[0]]['in']}" if others else "no pattern"
            expectation = f"{length} cycles, {'inverted' if polarity else 'true'}"
            faults.append(f"chain {chain['in']}: {text}, traced {expectation}")
        say(f"{flushed} of {len(chains)} chains show their pattern after their traced length and polarity")
        finish(faults)
    except Failure as failure:
        finish([str(failure)])
    except (OSError, ValueError, IndexError, KeyError) as error:
        finish([f"cannot run: {type(error).__name__} {error}"])


if __name__ == "__main__":
    main()
