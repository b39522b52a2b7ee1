#!/usr/bin/env python3
"""Scan chains of a routed netlist: trace, shift stimulus, response check and faulty copies."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

MAX_CHAIN_LENGTH = 300
MAX_LAG = 400
RANDOM_CYCLES = MAX_CHAIN_LENGTH + 40
FLUSH_CYCLES = MAX_CHAIN_LENGTH + 40
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


# Library pin directions

def read_outputs(paths):
    """Output pins of every module in behavioural or cell model files."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for decl in re.finditer(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;()]*?)"
                                    r"(?=;|\)|,\s*(?:input|output|inout)\b)", match.group(2)):
                names.update(name.strip() for name in decl.group(1).split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# Structural netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def read_netlist(path):
    """Modules of a structural Verilog netlist: ports, instances and assigns."""
    words = tokens_of(Path(path).read_text())
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise TraceError(f"{path}: expected '{word}' near '{' '.join(words[position:position + 8])}'")
        position += 1

    def read_range():
        nonlocal position
        if words[position] != "[":
            return None
        msb = lsb = int(words[position + 1])
        position += 2
        if words[position] == ":":
            lsb = int(words[position + 1])
            position += 2
        expect("]")
        return msb, lsb

    def read_expression(module):
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            bits = []
            while True:
                bits += read_expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if word == ")":
            return []
        position += 1
        if "'" in word:
            width, value = word.split("'")
            value = value.lstrip("sS")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" if number is not None else "1'bx"
                    for bit in reversed(range(count))]
        name = word
        if words[position] == "[" and not name.startswith("\\"):
            msb, lsb = read_range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return expand(module, name)

    def expand(module, name):
        if name in module.ranges and module.ranges[name] is not None:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(words[position])
        position += 1
        if words[position] == "(":
            while words[position] != ")":
                position += 1
            position += 1
        expect(";")
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = read_range()
                while True:
                    name = words[position]
                    position += 1
                    module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise TraceError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                master = word
                name = words[position + 1]
                position += 2
                expect("(")
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = read_expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances[name] = (master, pins)
        position += 1
        modules[module.name] = module
    return modules


def port_bits(module, name):
    span = module.ranges.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Chain tracing

class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.chain_cache = {}

    def master_outputs(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {name for name, direction in module.direction.items() if direction == "output"}
        base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if base not in self.outputs:
            raise TraceError(f"no model with the pin directions of {master}")
        return self.outputs[base]

    def driver_table(self, name):
        """Net to driver for one module: a port, an assign or an instance pin (with bit)."""
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        table = {}
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    table[bit] = ("port", bit)
        for left, right in module.assigns:
            table[left] = ("assign", right)
        for instance, (master, pins) in module.instances.items():
            outputs = self.master_outputs(master)
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                if master in self.modules:
                    names = port_bits(self.modules[master], pin)
                else:
                    names = [pin]
                for net, inner in zip(bits, names):
                    table[net] = ("pin", instance, inner)
        self.drivers[name] = table
        return table

    def pin_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        if master in self.modules and "[" in pin:
            base = pin.split("[")[0]
            names = port_bits(self.modules[master], base)
            bits = pins.get(base, [])
            if len(bits) != len(names):
                raise TraceError(f"{module.name}: {instance}.{base} has {len(bits)} bits, not {len(names)}")
            return bits[names.index(pin)]
        bits = pins.get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]

    def trace_back(self, name, net, stop_port):
        """Walk from net towards the chain's input. Returns (input port bit, flops, inversions)."""
        module = self.modules[name]
        table = self.driver_table(name)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net is None or net.startswith("1'b"):
                raise TraceError(f"{name}: chain ends at an open or tied net after {len(flops)} flops")
            if net in seen:
                raise TraceError(f"{name}: chain loops at net {net}")
            seen.add(net)
            if net not in table:
                raise TraceError(f"{name}: net {net} has no driver, {len(flops)} flops from the output")
            kind = table[net]
            if kind[0] == "port":
                if not stop_port.match(kind[1]):
                    raise TraceError(f"{name}: chain reaches input port {kind[1]}")
                flops.reverse()
                return kind[1], flops, inversions
            if kind[0] == "assign":
                net = kind[1]
                continue
            instance, pin = kind[1], kind[2]
            master, _ = module.instances[instance]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = self.pin_net(module, instance, "SI")
            elif BUFFER.match(master) or INVERTER.match(master):
                inputs = [other for other in module.instances[instance][1] if other not in self.master_outputs(master)]
                if len(inputs) != 1:
                    raise TraceError(f"{name}: {master} {instance} in a chain has {len(inputs)} inputs")
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin_net(module, instance, inputs[0])
            elif master in self.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise TraceError(f"{name}: chain reaches {instance}.{pin}")
                inner_input, inner_flops, inner_inversions = self.inner_chain(master, pin)
                flops += [f"{instance}/{flop}" for flop in reversed(inner_flops)]
                inversions += inner_inversions
                net = self.pin_net(module, instance, inner_input)
            else:
                raise TraceError(f"{name}: chain reaches {master} {instance}.{pin}")

    def inner_chain(self, master, pin):
        key = (master, pin)
        if key not in self.chain_cache:
            self.chain_cache[key] = self.trace_back(master, pin, re.compile(r"scan_in\["))
        return self.chain_cache[key]

    def scan_flops(self, name, prefix=""):
        module = self.modules[name]
        flops = []
        for instance, (master, _) in module.instances.items():
            if SCAN_FLOP.match(master):
                flops.append(prefix + instance)
            elif master in self.modules:
                flops += self.scan_flops(master, f"{prefix}{instance}/")
        return flops

    def enable_faults(self, name, enable_net="scan_en"):
        """Every scan flop's SE must come from scan_en through buffers only."""
        module = self.modules[name]
        table = self.driver_table(name)
        faults = []
        reached = {}

        def source(net):
            path = []
            inversions = 0
            while True:
                if net in reached:
                    origin, rest = reached[net]
                    break
                path.append((net, inversions))
                kind = table.get(net)
                if kind is None:
                    origin, rest = None, 0
                    break
                if kind[0] == "port":
                    origin, rest = kind[1], 0
                    break
                if kind[0] == "assign":
                    net = kind[1]
                    continue
                master, pins = module.instances[kind[1]]
                if not (BUFFER.match(master) or INVERTER.match(master)):
                    origin, rest = f"{master} {kind[1]}", 0
                    break
                inputs = [pin for pin in pins if pin not in self.master_outputs(master)]
                inversions += 1 if INVERTER.match(master) else 0
                net = self.pin_net(module, kind[1], inputs[0])
            total = inversions + rest
            for step, before in path:
                reached[step] = (origin, total - before)
            return origin, total

        for instance, (master, pins) in module.instances.items():
            if SCAN_FLOP.match(master):
                origin, inversions = source(self.pin_net(module, instance, "SE"))
                if origin != enable_net or inversions % 2:
                    faults.append(f"{name}: SE of {instance} comes from {origin}")
            elif master in self.modules:
                origin, inversions = source(self.pin_net(module, instance, "scan_en"))
                if origin != enable_net or inversions % 2:
                    faults.append(f"{name}: scan_en of {instance} comes from {origin}")
                faults += self.enable_faults(master)
        return faults[:20]


def trace(args):
    """Trace every chain of the level and write the chain table and the simulation inputs."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    netlists = [args.netlist] + (args.submodule or [])
    for path in netlists:
        if not Path(path).is_file():
            sys.exit(f"scan_shift: netlist {path} is missing")
        modules.update(read_netlist(path))
    if args.top not in modules:
        sys.exit(f"scan_shift: no module {args.top} in {' '.join(netlists)}")
    kit = Path(args.kit)
    libraries = [kit / name for name in KIT_FILES] + [Path(path) for path in args.model]
    for path in libraries:
        if not path.is_file():
            sys.exit(f"scan_shift: cell model {path} is missing")
    design = Design(modules, read_outputs(libraries))

    top = modules[args.top]
    chain_count = len(port_bits(top, "scan_in"))
    if len(port_bits(top, "scan_out")) != chain_count:
        sys.exit("scan_shift: scan_in and scan_out differ in width")
    faults = []
    chains = []
    for index in range(chain_count):
        entry = {"chain": index, "length": None, "inversions": None, "source": None, "flops": []}
        try:
            source, flops, inversions = design.trace_back(args.top, f"scan_out[{index}]", re.compile(r"scan_in\["))
            entry.update(source=source, length=len(flops), inversions=inversions, flops=flops)
            if source != f"scan_in[{index}]":
                faults.append(f"chain {index}: scan_out[{index}] is fed from {source}")
            if len(flops) > MAX_CHAIN_LENGTH:
                faults.append(f"chain {index}: {len(flops)} flops, over {MAX_CHAIN_LENGTH}")
            if len(flops) == 0:
                faults.append(f"chain {index}: no flops")
        except TraceError as error:
            faults.append(f"chain {index}: {error}")
        chains.append(entry)

    # every scan flop on exactly one chain
    all_flops = design.scan_flops(args.top)
    placed = {}
    for entry in chains:
        for flop in entry["flops"]:
            placed[flop] = placed.get(flop, 0) + 1
    off_chain = [flop for flop in all_flops if flop not in placed]
    twice = [flop for flop, count in placed.items() if count > 1]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if twice:
        faults.append(f"{len(twice)} scan flops on two chains, such as {twice[0]}")
    faults += design.enable_faults(args.top)

    # cell models, with a copy for each threshold voltage other than RVT
    suffixes = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            match = VT_SUFFIX.search(master)
            if match:
                suffixes.add(match.group(1))
    cells = out / "cells"
    cells.mkdir(exist_ok=True)
    files = [str(kit / name) for name in KIT_FILES]
    for suffix in sorted(suffixes - {"R"}):
        for name in KIT_FILES:
            text = (kit / name).read_text().replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
            text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}(").replace("_ASAP7_75t_R;", f"_ASAP7_75t_{suffix};")
            copy = cells / name.replace("RVT", f"{suffix}VT").replace("empty", f"empty_{suffix}")
            copy.write_text(text)
            files.append(str(copy.resolve()))
    files += [str(Path(path).resolve()) for path in args.model]
    files += [str(Path(path).resolve()) for path in reversed(netlists)]
    files += [str(Path(path).resolve()) for path in args.bench]
    (out / "files.f").write_text("\n".join(files) + "\n")

    # stimulus: a one walking across the chains, random data, then a flush of zeros
    walk = chain_count + 16
    cycles = walk + RANDOM_CYCLES + FLUSH_CYCLES
    generator = random.Random(args.seed)
    streams = []
    for index in range(chain_count):
        stream = [1 if cycle == index else 0 for cycle in range(walk)]
        stream += [generator.randint(0, 1) for _ in range(RANDOM_CYCLES)]
        stream += [0] * FLUSH_CYCLES
        streams.append(stream)
    lines = [f"{chain_count} {cycles}"]
    for cycle in range(cycles):
        lines.append("".join(str(streams[index][cycle]) for index in reversed(range(chain_count))))
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")

    summary = {"top": args.top, "netlists": netlists, "chains": chains, "faults": faults,
               "scan_flops": len(all_flops), "cycles": cycles}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    lengths = [entry["length"] for entry in chains if entry["length"] is not None]
    print(f"scan_shift: {args.top}, {len(all_flops)} scan flops, {chain_count} chains traced, "
          f"{len(faults)} faults" + (f", lengths {min(lengths)} to {max(lengths)}" if lengths else ""))
    for fault in faults[:10]:
        print(f"scan_shift: trace: {fault}")


def read_response(path, chain_count):
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0].isdigit():
            bits = words[1].lower()
            if len(bits) != chain_count or re.search(r"[^01xz]", bits):
                raise ValueError(f"unreadable response line: {line}")
            rows.append(bits[::-1])
    return rows


def measure(inputs, outputs):
    """Shortest lag and polarity that turn the input stream into the output stream."""
    cycles = len(outputs)
    for lag in range(1, min(MAX_LAG, cycles - 1) + 1):
        for polarity in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - lag] ^ polarity) for cycle in range(lag, cycles)):
                return lag, polarity
    return None, None


def check(args):
    """Compare the simulated scan outputs with the traced chains."""
    out = Path(args.out)
    summary = json.loads((out / "chains.json").read_text())
    chains = summary["chains"]
    chain_count = len(chains)
    failures = list(summary["faults"])

    lines = (out / "stimulus.txt").read_text().split("\n")
    cycles = summary["cycles"]
    inputs = [[int(lines[1 + cycle][chain_count - 1 - index]) for cycle in range(cycles)]
              for index in range(chain_count)]
    response = Path(args.response)
    rows = []
    if not response.is_file():
        failures.append(f"no response file {response}")
    else:
        try:
            rows = read_response(response, chain_count)
            if len(rows) != cycles:
                failures.append(f"response has {len(rows)} cycles, not {cycles}")
                rows = []
        except ValueError as error:
            failures.append(str(error))

    table = []
    for index, entry in enumerate(chains):
        traced = entry["length"]
        expected_polarity = entry["inversions"] % 2 if entry["inversions"] is not None else None
        lag = polarity = first_known = None
        if rows:
            outputs = [row[index] for row in rows]
            known = [cycle for cycle, value in enumerate(outputs) if value in "01"]
            first_known = known[0] if known else None
            lag, polarity = measure(inputs[index], outputs)
            if lag is None:
                failures.append(f"chain {index}: its output follows its input at no lag up to {MAX_LAG}"
                                + (f" (known from cycle {first_known})" if first_known is not None else " (never known)"))
                for other in range(chain_count):
                    other_lag = measure(inputs[other], outputs)[0] if other != index else None
                    if other_lag is not None:
                        failures.append(f"chain {index}: scan_out[{index}] carries the data of scan_in[{other}] "
                                        f"after {other_lag} cycles")
                        break
            else:
                if lag != traced:
                    failures.append(f"chain {index}: shifts through in {lag} cycles, traced {traced} flops")
                if polarity != expected_polarity:
                    failures.append(f"chain {index}: polarity {polarity}, traced inversions {entry['inversions']}")
                if polarity != lag % 2:
                    failures.append(f"chain {index}: polarity {polarity} is not the parity of {lag} flops")
                if first_known != lag:
                    failures.append(f"chain {index}: output known from cycle {first_known}, lag {lag}")
        inverters = entry["inversions"] - traced if traced is not None else None
        table.append((index, entry["source"], traced, inverters, lag, polarity))

    def cell(value, width):
        return f"{'-' if value is None else value:>{width}}"

    report = [f"{'chain':>5} {'input':>12} {'flops':>5} {'inverters':>9} {'shift':>5} {'inverted':>8}"]
    for index, source, traced, inverters, lag, polarity in table:
        report.append(f"{index:>5} {cell(source, 12)} {cell(traced, 5)} {cell(inverters, 9)} {cell(lag, 5)} "
                      f"{cell(None if polarity is None else ('yes' if polarity else 'no'), 8)}")
    lengths = [entry["length"] for entry in chains if entry["length"] is not None]
    report.append(f"{summary['top']}: {chain_count} chains, {summary['scan_flops']} scan flops, "
                  f"{sum(lengths)} on chains, longest {max(lengths) if lengths else '-'}, "
                  f"{cycles} shift cycles")
    for failure in failures:
        report.append(f"FAIL {failure}")
    report.append(f"scan_shift: {summary['top']} {'FAIL' if failures else 'PASS'}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report if args.verbose or failures else report[-2:]))
    return 1 if failures else 0


def mutate(args):
    """Copy a netlist with one chain link cut, or the scan inputs of two flops on two chains swapped."""
    summary = json.loads(Path(args.chains).read_text())
    chains = summary["chains"]
    text = Path(args.netlist).read_text()

    def flop_at(chain, position):
        flops = chains[chain]["flops"]
        if not flops or position >= len(flops) or "/" in flops[position]:
            sys.exit(f"scan_shift: no flop {position} of chain {chain} in this netlist")
        return flops[position]

    def si_span(instance):
        start = text.find(f" {instance} (")
        if start < 0:
            start = text.find(f" {instance}  (")
        if start < 0:
            sys.exit(f"scan_shift: instance {instance} not found in {args.netlist}")
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            sys.exit(f"scan_shift: {instance} has no SI connection")
        return start + match.start(1), start + match.end(1)

    if args.cut:
        chain, position = (int(value) for value in args.cut.split(","))
        instance = flop_at(chain, position)
        begin, end = si_span(instance)
        text = text[:begin] + "scan_cut_open" + text[end:]
        header = re.search(r"\n\s*wire\s", text)
        text = text[:header.start()] + "\n wire scan_cut_open;" + text[header.start():]
        print(f"scan_shift: cut SI of {instance}, flop {position} of chain {chain}")
    else:
        first_chain, first_position, second_chain, second_position = (int(value) for value in args.swap.split(","))
        first = flop_at(first_chain, first_position)
        second = flop_at(second_chain, second_position)
        first_span = si_span(first)
        second_span = si_span(second)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        for (begin, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:begin] + net + text[end:]
        print(f"scan_shift: swapped SI of {first} (chain {first_chain}) and {second} (chain {second_chain})")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace the chains and write the simulation inputs")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--submodule", action="append", help="netlist of a hardened level below the top")
    command.add_argument("--kit", required=True, help="folder of the kit's cell models")
    command.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    command.add_argument("--bench", action="append", default=[], help="testbench files, in order")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check", help="compare the simulated outputs with the trace")
    command.add_argument("--out", required=True)
    command.add_argument("--response", required=True)
    command.add_argument("--verbose", action="store_true")

    command = commands.add_parser("mutate", help="write a netlist copy with a broken chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True, help="chains.json of the netlist")
    group = command.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", help="CHAIN,POSITION")
    group.add_argument("--swap", help="CHAIN,POSITION,CHAIN,POSITION")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "trace":
        try:
            trace(args)
        except TraceError as error:
            sys.exit(f"scan_shift: {error}")
    elif args.command == "check":
        sys.exit(check(args))
    else:
        mutate(args)


if __name__ == "__main__":
    main()
