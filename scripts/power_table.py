#!/usr/bin/env python3
"""Power of a signed-off slice by group, unit and clock, as a reStructuredText table."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tomllib
from collections import defaultdict
from itertools import product
from pathlib import Path

HERE = Path(__file__).resolve().parent

UNITS = {
    "u_filter.": "filter",
    "u_directory.": "directory",
    "u_writeset.": "writeset",
}
# Registers of the packer in riu_drain.sv. The rest of u_drain is the drain.
PACKER_REGISTERS = ("queue_", "open_", "older_q", "match_q", "g_flit")
UNIT_ORDER = ["filter", "directory", "writeset", "drain", "packer", "slice", "port", "clock",
              "shared logic", "shared buffers"]
UNIT_TITLES = {
    "filter": "``u_filter``",
    "directory": "``u_directory``",
    "writeset": "``u_writeset``",
    "drain": "``u_drain``, drain",
    "packer": "``u_drain``, packer",
    "slice": "``riu_slice`` pipeline and counters",
    "port": "port registers and their buffers",
    "clock": "clock tree",
    "shared logic": "logic feeding several units",
    "shared buffers": "repair buffers feeding several units or none",
}
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|split|input|output|wire|max_length|max_cap|fanout|gain|clone|load_slew)\d+$")


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Sign-off's power script

def read_power_script(folder):
    path = folder / "power" / "power.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    values = {}
    for key in ("here", "odb", "spef", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            fail(f"{path}: no ::so::{key}")
        values[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no ::so::libs")
    libs = re.findall(r'"([^"]*)"', match.group(1))
    if not libs:
        fail(f"{path}: ::so::libs is empty")
    if not re.search(r"^source ports\.sdc$", text, re.M):
        fail(f"{path}: ports.sdc is not sourced")
    if "sta::instance_power" not in text:
        fail(f"{path}: no sta::instance_power, so instances.tsv is not its table")

    # The script names the folder where sign-off wrote it, which may have moved since.
    root = values["here"].rsplit("/power", 1)[0]

    def local(name):
        if name.startswith(root + "/"):
            name = str(folder / name[len(root) + 1:])
        if not Path(name).is_file():
            fail(f"{path} reads {name}, which is missing")
        return name

    return {
        "libs": [local(lib) for lib in libs],
        "odb": local(values["odb"]),
        "spef": local(values["spef"]),
        "activity": local(values["annotate"]),
        "ports": local(str(folder / "power" / "ports.sdc")),
    }


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    wanted = ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "workload_ns", "wire_length_um", "period_ns")
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the power check did not run to a result")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not match:
        fail(f"{path}: power item 'total' is missing or reads otherwise: {items.get('total')!r}")
    clocks = [name.split("/", 1)[1] for name in items if name and name.startswith("period/")]
    if len(clocks) != 1:
        fail(f"{path}: expected one period/CLOCK item in the power check, found {clocks}")
    return {
        "name": report.get("name"),
        "version": report.get("version"),
        "figures": figures,
        "workload": match.group(2),
        "mode": match.group(3),
        "corner": match.group(4),
        "clock": clocks[0],
    }


def read_config(path):
    if not path.is_file():
        fail(f"{path} is missing")
    settings = {}
    files = [path]
    while files:
        current = files.pop(0)
        with open(current, "rb") as handle:
            try:
                data = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{current}: {error}")
        for key, value in data.get("power", {}).items():
            settings.setdefault(key, value)
        if "include" in data:
            files.append(Path(data["include"]))
    if "macro_mw" not in settings:
        fail(f"{path}: [power] has no macro_mw")
    return settings


# Tables of the folder

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}: header is {header}, expected {POWER_COLUMNS}")
        for count, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS) or not line.endswith("\n"):
                fail(f"{path}:{count}: cannot parse {line.rstrip()!r}")
            values = [number(text, f"{path}:{count}") for text in fields[2:]]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{count}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} has no instances")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for count, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{count}: cannot parse {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{count}"), number(match.group(3), f"{path}:{count}"))
        else:
            fail(f"{path}: ends before the loop that applies the values")
    return activity


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.libpins = defaultdict(dict)
        self.cells = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_of_net = {}
        complete = False
        with open(path) as handle:
            for count, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if complete:
                    fail(f"{path}:{count}: lines after the end")
                if kind == "end" and len(fields) == 1:
                    complete = True
                elif kind == "master" and len(fields) == 6:
                    self.masters[fields[1]] = {"liberty": fields[2] == "1", "buffer": fields[3] == "1",
                                               "inverter": fields[4] == "1", "memory": fields[5] == "1"}
                elif kind == "libpin" and len(fields) == 7:
                    self.libpins[fields[1]][fields[2]] = {"direction": fields[3], "clock": fields[4] == "1",
                                                          "register_clock": fields[5] == "1", "function": fields[6]}
                elif kind == "inst" and len(fields) == 3:
                    self.cells[fields[1]] = fields[2]
                elif kind == "conn" and len(fields) == 4:
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif kind == "port" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                else:
                    fail(f"{path}:{count}: cannot parse {line.rstrip()!r}")
        if not complete:
            fail(f"{path} ends early")
        for cell, pins in self.pins.items():
            master = self.cells[cell]
            for pin, net in pins.items():
                libpin = self.libpins[master].get(pin)
                if libpin is None:
                    fail(f"{path}: {cell}/{pin} has no Liberty pin on {master}")
                if libpin["direction"] == "output":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.port_of_net[net] = port
            else:
                self.loads[net].append((None, port))

    def kind(self, cell):
        return self.masters[self.cells[cell]]

    def outputs(self, cell):
        master = self.cells[cell]
        return [net for pin, net in self.pins[cell].items() if self.libpins[master][pin]["direction"] == "output"]

    def inputs(self, cell):
        master = self.cells[cell]
        return [(pin, net) for pin, net in self.pins[cell].items()
                if self.libpins[master][pin]["direction"] != "output"]

    def is_flop(self, cell):
        master = self.cells[cell]
        return any(pin["register_clock"] for pin in self.libpins[master].values())

    def is_buffering(self, cell):
        kind = self.kind(cell)
        return kind["buffer"] or kind["inverter"]


def unit_of_name(name):
    for prefix, unit in UNITS.items():
        if name.startswith(prefix):
            return unit
    if name.startswith("u_drain."):
        rest = name[len("u_drain."):]
        return "packer" if rest.startswith(PACKER_REGISTERS) else "drain"
    return "slice"


# Clock network, traced from the clock port through buffers, inverters and clock gates

def trace_clock(netlist, clock_port):
    if clock_port not in netlist.ports:
        fail(f"clock port {clock_port} is not a port of the layout")
    root = netlist.ports[clock_port][1]
    nets = {root: {"level": 0, "gated": False, "driver": None}}
    cells = {}
    leaves = {}
    queue = [root]
    while queue:
        net = queue.pop(0)
        level = nets[net]["level"]
        for cell, pin in netlist.loads[net]:
            if cell is None:
                fail(f"clock net {net} reaches the port {pin}")
            master = netlist.cells[cell]
            libpin = netlist.libpins[master][pin]
            kind = netlist.kind(cell)
            if kind["buffer"] or kind["inverter"]:
                role = "buffer" if kind["buffer"] else "inverter"
            elif libpin["register_clock"]:
                leaves[cell] = {"pin": pin, "net": net, "depth": level, "gated": nets[net]["gated"], "role": "flop"}
                continue
            elif libpin["clock"] and kind["memory"]:
                leaves[cell] = {"pin": pin, "net": net, "depth": level, "gated": nets[net]["gated"], "role": "sram"}
                continue
            elif libpin["clock"] and netlist.outputs(cell):
                role = "gate"
            else:
                fail(f"clock net {net} reaches {cell}/{pin} ({master}), which is neither a buffer, a gate nor a register")
            if cell in cells:
                fail(f"clock cell {cell} is reached twice")
            cells[cell] = {"role": role, "level": level + 1, "input": net}
            for output in netlist.outputs(cell):
                nets[output] = {"level": level + 1, "gated": nets[net]["gated"] or role == "gate", "driver": cell}
                queue.append(output)
    for cell in netlist.cells:
        if netlist.is_flop(cell) and cell not in leaves:
            fail(f"register {cell} is not reached by the clock from {clock_port}")
    return nets, cells, leaves


# Port registers: a flop that a functional port reaches, or that reaches one, through buffers alone

def port_registers(netlist, clock_port):
    flops = set()
    buffers = set()
    for port, (direction, net) in netlist.ports.items():
        if port == clock_port or port.startswith("scan_"):
            continue
        if direction == "input":
            queue = [net]
            while queue:
                current = queue.pop()
                for cell, pin in netlist.loads[current]:
                    if cell is None:
                        continue
                    if netlist.is_buffering(cell):
                        buffers.add(cell)
                        queue.extend(netlist.outputs(cell))
                    elif netlist.is_flop(cell) and pin == "D":
                        flops.add(cell)
        else:
            current = net
            path = []
            while current in netlist.driver:
                cell, _ = netlist.driver[current]
                if netlist.is_buffering(cell):
                    path.append(cell)
                    current = netlist.inputs(cell)[0][1]
                    continue
                if netlist.is_flop(cell):
                    flops.add(cell)
                    buffers.update(path)
                break
    return flops, buffers


# Units: registers, SRAMs and clock gates by name, other cells by the units that their outputs reach

def assign_units(netlist, clock_cells, port_flops, port_buffers):
    units = {}
    owners = {}
    for cell, master in netlist.cells.items():
        if not netlist.masters[master]["liberty"]:
            continue
        if cell in clock_cells and clock_cells[cell]["role"] != "gate":
            units[cell] = "clock"
        elif cell in port_buffers:
            units[cell] = "port"
        elif netlist.is_flop(cell) or netlist.masters[master]["memory"] or cell in clock_cells:
            units[cell] = "port" if cell in port_flops else unit_of_name(cell)
            owners[cell] = unit_of_name(cell)

    # Logic in front of a port register goes to the register's own unit.
    reach = {}

    def reached(cell):
        if cell in owners or cell in units:
            return {owners.get(cell, units[cell])}
        if cell in reach:
            return reach[cell]
        reach[cell] = set()
        found = set()
        for net in netlist.outputs(cell):
            for load, _ in netlist.loads[net]:
                found |= {"port"} if load is None else reached(load)
        reach[cell] = found
        return found

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20 * len(netlist.cells)))
    for cell, master in netlist.cells.items():
        if cell in units or not netlist.masters[master]["liberty"]:
            continue
        found = reached(cell)
        if len(found) == 1:
            units[cell] = next(iter(found))
        elif HOLD.match(cell) or REPAIR.match(cell):
            units[cell] = "shared buffers"
        elif found:
            units[cell] = "shared logic"
        else:
            units[cell] = "shared buffers" if netlist.is_buffering(cell) else "shared logic"
    return units


# Liberty functions, for finding the select of a register's hold mux

FUNCTIONS = {}


def parse_function(text):
    if text in FUNCTIONS:
        return FUNCTIONS[text]
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^']|[01]", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"Liberty function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"Liberty function {text!r}: unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"Liberty function {text!r}: cannot parse")
    FUNCTIONS[text] = tree
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def root(netlist, net):
    """The net behind a chain of buffers and inverters, and whether the chain inverts."""
    inverted = False
    while net in netlist.driver and netlist.is_buffering(netlist.driver[net][0]):
        cell = netlist.driver[net][0]
        inverted ^= netlist.kind(cell)["inverter"]
        net = netlist.inputs(cell)[0][1]
    return net, inverted


def cone(netlist, net, depth, fixed, leaves, visited):
    """Function tree of a net in terms of the nets that are depth cells back, which are added to leaves."""
    source, inverted = root(netlist, net)
    visited.add(source)
    driver = netlist.driver.get(source)
    if source in fixed:
        tree = ("const", fixed[source])
    elif depth == 0 or driver is None or netlist.is_flop(driver[0]) or netlist.kind(driver[0])["memory"]:
        leaves.add(source)
        tree = ("pin", source)
    else:
        cell, pin = driver
        function = netlist.libpins[netlist.cells[cell]][pin]["function"]
        if not function:
            leaves.add(source)
            tree = ("pin", source)
        else:
            inputs = dict(netlist.inputs(cell))
            tree = substitute(parse_function(function), inputs, netlist, depth - 1, fixed, leaves, visited)
    return ("not", tree) if inverted else tree


def substitute(tree, inputs, netlist, depth, fixed, leaves, visited):
    if tree[0] == "pin":
        if tree[1] not in inputs:
            fail(f"Liberty function names {tree[1]}, which is not connected")
        return cone(netlist, inputs[tree[1]], depth, fixed, leaves, visited)
    if tree[0] == "const":
        return tree
    return (tree[0], *(substitute(branch, inputs, netlist, depth, fixed, leaves, visited) for branch in tree[1:]))


def net_duty(netlist, activity, net):
    if net in netlist.driver:
        cell, pin = netlist.driver[net]
        key = f"{cell}.{pin}"
    else:
        key = netlist.port_of_net.get(net, net)
    return activity[key][1] if key in activity else None


def enable_duty(netlist, activity, flop, fixed):
    """Share of the time in which the logic in front of the flop lets it change.

    The D logic is expanded one cell deeper at a time. A net whose value alone makes D equal the
    flop's own output is a hold select, and the least often free of them is taken.
    """
    pins = [(pin, net) for pin, net in netlist.pins[flop].items()
            if netlist.libpins[netlist.cells[flop]][pin]["direction"] == "output"]
    if len(pins) != 1:
        return None
    pin, output = pins[0]
    inverted = pin.endswith("N")
    data = netlist.pins[flop].get("D")
    for depth in range(1, 5):
        leaves, visited = set(), set()
        cone(netlist, data, depth, fixed, leaves, visited)
        if len(leaves) > 14:
            break
        found = []
        for select in sorted(visited - {output}):
            duty = net_duty(netlist, activity, select)
            if duty is None:
                continue
            for value in (False, True):
                forced = dict(fixed)
                forced[select] = value
                names = set()
                tree = cone(netlist, data, depth, forced, names, set())
                if output not in names:
                    continue
                names = sorted(names)
                if all(evaluate(tree, state) == (state[output] != inverted)
                       for state in (dict(zip(names, bits)) for bits in product((False, True), repeat=len(names)))):
                    found.append(duty if not value else 1.0 - duty)
        if found:
            return min(found)
    return None


# RTL: registers of each always_ff and the condition on which they load

RTL_TOKEN = re.compile(r"\s+|(?P<token>\d*'[sS]?[bdhoBDHO][0-9a-fA-F_xzXZ]+|'[01xz]|\d+|[A-Za-z_$][A-Za-z0-9_$]*"
                       r"|<=|==|!=|>=|&&|\|\||::|[-+*/%&|^~!<>?:;,.()\[\]{}@#='])")
RESET = re.compile(r"!\s*(rst_n|reset_n_q)")


def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def rtl_tokens(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = RTL_TOKEN.match(text, position)
        if not match:
            fail(f"RTL: cannot read {text[position:position + 20]!r} at line {line}")
        if match.group("token"):
            tokens.append((match.group("token"), line, match.start(), match.end()))
        line += text.count("\n", position, match.end())
        position = match.end()
    return tokens


class RtlParser:
    def __init__(self, path):
        self.path = path
        self.text = strip_comments(path.read_text())
        self.tokens = rtl_tokens(self.text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: ends inside an always_ff")
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            fail(f"{self.path}:{token[1]}: expected {expected!r}, found {token[0]!r}")
        self.position += 1
        return token

    def bracketed(self):
        start = self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token[0], 0)
        return " ".join(self.text[start[3]:token[2]].split())

    def statement(self):
        token = self.peek()
        if token == "begin":
            self.take()
            if self.peek() == ":":
                self.take()
                self.take()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.take("end")
            return ("block", body)
        if token == "if":
            self.take()
            condition = self.bracketed()
            then = self.statement()
            otherwise = None
            if self.peek() == "else":
                self.take()
                otherwise = self.statement()
            return ("if", condition, then, otherwise)
        if token == "for":
            self.take()
            self.bracketed()
            return ("for", self.statement())
        if token in ("case", "unique", "priority"):
            if token != "case":
                self.take()
            self.take("case")
            subject = self.bracketed()
            items = []
            while self.peek() != "endcase":
                start = self.tokens[self.position]
                while self.peek() != ":":
                    self.take()
                label = " ".join(self.text[start[2]:self.tokens[self.position][2]].split())
                self.take(":")
                items.append((label, self.statement()))
            self.take("endcase")
            return ("case", subject, items)
        first = self.take()
        target = first[0]
        while self.peek() not in ("<=", ";"):
            self.take()
        if self.peek() == ";":
            fail(f"{self.path}:{first[1]}: statement without a nonblocking assignment in an always_ff")
        self.take("<=")
        while self.peek() != ";":
            self.take()
        self.take(";")
        return ("assign", target, first[1])

    def blocks(self):
        found = []
        while self.position < len(self.tokens):
            if self.peek() == "always_ff":
                self.take()
                self.take("@")
                sensitivity = self.bracketed()
                match = re.fullmatch(r"posedge (\w+)(\s*\[.*\])?", sensitivity)
                if not match:
                    fail(f"{self.path}: always_ff on {sensitivity!r}")
                found.append((match.group(1) + (match.group(2) or "").replace(" ", ""), self.statement()))
            else:
                self.position += 1
        return found


ALWAYS = "always"


def loads(node, register):
    """ALWAYS, None (never), or the list of conditions on which the register is loaded."""
    kind = node[0]
    if kind == "assign":
        return ALWAYS if node[1] == register else None
    if kind == "for":
        return loads(node[1], register)
    if kind == "block":
        terms = []
        for child in node[1]:
            result = loads(child, register)
            if result == ALWAYS:
                return ALWAYS
            if result:
                terms.extend(result)
        return terms or None
    if kind == "if":
        condition, then, otherwise = node[1], node[2], node[3]
        if RESET.fullmatch(condition):
            return loads(otherwise, register) if otherwise else None
        first = loads(then, register)
        second = loads(otherwise, register) if otherwise else None
        if first == ALWAYS and second == ALWAYS:
            return ALWAYS
        terms = []
        if first == ALWAYS:
            terms.append(condition)
        elif first:
            terms.extend(f"{condition} & {term}" for term in first)
        if second == ALWAYS:
            terms.append(f"!({condition})")
        elif second:
            terms.extend(second)
        return terms or None
    if kind == "case":
        results = [(label, loads(item, register)) for label, item in node[2]]
        if all(result == ALWAYS for _, result in results) and any(label == "default" for label, _ in results):
            return ALWAYS
        terms = []
        for label, result in results:
            case = "other states" if label == "default" else f"{node[1]} == {label}"
            if result == ALWAYS:
                terms.append(case)
            elif result:
                terms.extend(f"{case} & {term}" for term in result)
        return terms or None
    fail(f"unknown statement {kind}")


def assignments(node, in_reset=False):
    kind = node[0]
    if kind == "assign":
        yield node[1], node[2], in_reset
    elif kind == "for":
        yield from assignments(node[1], in_reset)
    elif kind == "block":
        for child in node[1]:
            yield from assignments(child, in_reset)
    elif kind == "if":
        reset = bool(RESET.fullmatch(node[1]))
        yield from assignments(node[2], in_reset or reset)
        if node[3]:
            yield from assignments(node[3], in_reset)
    elif kind == "case":
        for _, item in node[2]:
            yield from assignments(item, in_reset)


def instance_prefixes(rtl, top):
    text = strip_comments((rtl / f"{top}.sv").read_text())
    prefixes = {top: ""}
    for module, instance in re.findall(r"^\s*(riu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(",
                                       text, re.M):
        prefixes[module] = instance + "."
    return prefixes


def enable_registers(rtl, top, modules):
    prefixes = instance_prefixes(rtl, top)
    registers = []
    for module in modules:
        path = rtl / f"{module}.sv"
        if not path.is_file():
            fail(f"{path} is missing")
        if module not in prefixes:
            fail(f"{module} is not instantiated in {top}.sv")
        for clock, body in RtlParser(path).blocks():
            seen = {}
            for register, line, in_reset in assignments(body):
                entry = seen.setdefault(register, {"line": None, "reset": False})
                if in_reset:
                    entry["reset"] = True
                elif entry["line"] is None:
                    entry["line"] = line
            for register, entry in seen.items():
                condition = loads(body, register)
                registers.append({
                    "module": module, "file": path.name, "line": entry["line"], "register": register,
                    "prefix": prefixes[module], "clock": clock, "reset": entry["reset"],
                    "enable": None if condition == ALWAYS else " or ".join(condition or []),
                })
    return registers


# Routed length of the clock nets, from the DEF beside the database

def clock_wire_lengths(path, nets):
    if not path.is_file():
        fail(f"{path} is missing")
    lengths = {}
    units = None
    in_nets = False
    current = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = number(stripped.split()[3], f"{path}: UNITS")
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                break
            elif in_nets:
                if current is None and stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    if name in nets:
                        current = name
                        words = []
                    elif not stripped.endswith(";"):
                        current = ""
                if current is not None:
                    words.extend(stripped.split())
                    if stripped.endswith(";"):
                        if current:
                            lengths[current] = routed_length(words, current, path) / units
                        current = None
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    missing = sorted(set(nets) - set(lengths))
    if missing:
        fail(f"{path}: {len(missing)} clock nets are missing, among them {missing[:3]}")
    return lengths


def routed_length(words, net, path):
    if "ROUTED" not in words:
        return 0.0
    total = 0.0
    index = words.index("ROUTED") + 1
    previous = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == ";" or (word == "+" and words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            break
        if word in ("NEW", "+", "ROUTED", "FIXED", "COVER"):
            previous = None
        elif word == "RECT":
            index = words.index(")", index)
        elif word == "VIRTUAL":
            virtual = True
        elif word == "(":
            end = words.index(")", index)
            coordinates = words[index + 1:end]
            if len(coordinates) < 2:
                fail(f"{path}: net {net} has a point {coordinates}")
            x = previous[0] if coordinates[0] == "*" else number(coordinates[0], f"{path}: net {net}")
            y = previous[1] if coordinates[1] == "*" else number(coordinates[1], f"{path}: net {net}")
            if previous is not None and not virtual:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
            index = end
        index += 1
    return total


# The SRAM's own Liberty: what its clock pin costs

def sram_clock_energy(path):
    text = path.read_text()
    match = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{", text)
    if not match:
        fail(f"{path}: no pin(clk)")
    depth = 1
    position = match.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    block = text[match.end():position]
    energies = {}
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
        if not found:
            fail(f"{path}: pin(clk) has no {edge}")
        energies[edge] = [number(value, f"{path}: {edge}") for value in found.group(1).split(",")]
    leakage = re.search(r"(?<!\w)cell_leakage_power\s*:\s*([\d.]+)", text)
    if not leakage:
        fail(f"{path}: no cell_leakage_power")
    return {"energies": energies, "conditional": "when" in block,
            "leakage_uw": number(leakage.group(1), f"{path}: cell_leakage_power")}


# OpenROAD sessions

def run_openroad(openroad, script, variables, log, threads):
    environment = dict(os.environ)
    environment.update(variables)
    with open(log, "w") as handle:
        result = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{script.name} failed (log {log}):\n" + "\n".join(tail))


# Tables

def simple_table(headers, rows, right=()):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        parts = []
        for column, value in enumerate(values):
            parts.append(value.rjust(widths[column]) if column in right else value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule]) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %"


def role_of(netlist, clock_cells, cell):
    master = netlist.cells[cell]
    if not netlist.masters[master]["liberty"]:
        return "physical"
    if netlist.masters[master]["memory"]:
        return "sram"
    if cell in clock_cells:
        return "gate" if clock_cells[cell]["role"] == "gate" else "tree"
    if netlist.is_flop(cell):
        return "flop"
    if HOLD.match(cell):
        return "hold"
    if REPAIR.match(cell):
        return "repair"
    return "logic"


def build(args):
    folder = args.signoff.resolve()
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # Sign-off's figures and inputs
    script = read_power_script(folder)
    report = read_report(folder)
    settings = read_config(args.config)
    signoff = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(Path(script["activity"]))
    sram_library = [lib for lib in script["libs"] if lib.startswith(str(folder))]
    if len(sram_library) != 1:
        fail(f"expected one Liberty file of the folder's own in power.tcl, found {sram_library}")
    sram_liberty = sram_clock_energy(Path(sram_library[0]))
    registers = enable_registers(args.rtl, args.top, args.modules)

    # Netlist, clock and units
    netlist_path = out / "netlist.tsv"
    run_openroad(args.openroad, HERE / "power_netlist.tcl",
                 {"RIU_POWER_LIBS": " ".join(script["libs"]), "RIU_POWER_ODB": script["odb"],
                  "RIU_POWER_OUT": str(netlist_path)}, out / "netlist.log", args.threads)
    netlist = Netlist(netlist_path)
    if set(signoff) != set(netlist.cells):
        missing = sorted(set(netlist.cells) - set(signoff))
        extra = sorted(set(signoff) - set(netlist.cells))
        fail(f"instances.tsv does not match the layout: {len(missing)} instances missing (first {missing[:3]}), "
             f"{len(extra)} unknown (first {extra[:3]})")
    for cell, row in signoff.items():
        if row[0] != netlist.cells[cell]:
            fail(f"instances.tsv gives {cell} as {row[0]}, the layout as {netlist.cells[cell]}")
    clock_nets, clock_cells, leaves = trace_clock(netlist, report["clock"])
    (out / "clock_nets.txt").write_text("".join(f"{net}\n" for net in sorted(clock_nets)))
    port_flops, port_buffers = port_registers(netlist, report["clock"])
    units = assign_units(netlist, clock_cells, port_flops, port_buffers)
    reset_fixed = {}
    for cell in netlist.cells:
        if re.match(re.escape(args.reset_register) + r"(\$|$)", cell):
            for pin, net in netlist.pins[cell].items():
                if netlist.libpins[netlist.cells[cell]][pin]["direction"] == "output":
                    reset_fixed[net] = not pin.endswith("N")
    if not reset_fixed:
        fail(f"the layout has no register {args.reset_register}")

    # Second power run: only the clock network toggles
    clock_path = out / "clock_pins.tsv"
    run_openroad(args.openroad, HERE / "power_clock_pins.tcl",
                 {"RIU_POWER_LIBS": " ".join(script["libs"]), "RIU_POWER_ODB": script["odb"],
                  "RIU_POWER_SPEF": script["spef"], "RIU_POWER_PORTS": script["ports"],
                  "RIU_POWER_ACTIVITY": script["activity"], "RIU_POWER_CLOCK_NETS": str(out / "clock_nets.txt"),
                  "RIU_POWER_CLOCK_PORT": report["clock"], "RIU_POWER_OUT": str(clock_path)},
                 out / "clock_pins.log", args.threads)
    clock_only = read_instances(clock_path)
    if set(clock_only) != set(signoff):
        fail(f"{clock_path} does not list the same instances as instances.tsv")

    # Sign-off's addition per SRAM
    figures = report["figures"]
    added = {}
    for cell, master in netlist.cells.items():
        if netlist.masters[master]["memory"]:
            if master not in settings["macro_mw"]:
                fail(f"[power] macro_mw has no value for {master}")
            added[cell] = settings["macro_mw"][master] * 1e-3
    listed = sum(row[4] for row in signoff.values())
    if abs((listed + sum(added.values())) * 1e3 - figures["power_mw"]) > 0.005:
        fail(f"instances.tsv sums to {listed * 1e3:.3f} mW and the SRAMs add {sum(added.values()) * 1e3:.3f} mW, "
             f"which is not sign-off's {figures['power_mw']:.3f} mW")

    roles = {cell: role_of(netlist, clock_cells, cell) for cell in netlist.cells}
    for cell, role in roles.items():
        if role == "physical" and signoff[cell][4] != 0.0:
            fail(f"{cell} has no Liberty view but {signoff[cell][4]} W")

    return {
        "folder": folder, "script": script, "report": report, "settings": settings, "signoff": signoff,
        "clock_only": clock_only, "activity": activity, "netlist": netlist, "clock_nets": clock_nets,
        "clock_cells": clock_cells, "leaves": leaves, "port_flops": port_flops, "units": units, "roles": roles,
        "added": added, "registers": registers, "sram_liberty": sram_liberty, "reset_fixed": reset_fixed,
        "lengths": clock_wire_lengths(Path(script["odb"]).with_suffix(".def"), clock_nets),
    }


GROUPS = [
    ("sram clock", "SRAMs (Liberty), clock pins", "Liberty memory cells; their internal power in the clock-only run"),
    ("sram other", "SRAMs (Liberty), other pins and leakage", "the rest of their power in sign-off's run"),
    ("sram added", "SRAMs, sign-off's addition", "``macro_mw`` of ``[power]`` for each SRAM instance"),
    ("tree", "clock tree buffers and inverters", "buffers and inverters on the clock nets traced from the port"),
    ("gate", "clock gates", "cells that pass the clock from a Liberty clock pin to an output"),
    ("flop clock", "registers, clock pins", "internal power of registers in the clock-only run"),
    ("flop other", "registers, other pins and leakage", "the rest of their power in sign-off's run"),
    ("logic", "combinational logic", "every other cell with a Liberty view, repair buffers aside"),
    ("hold", "hold buffers", "instances named ``hold*``"),
    ("repair", "other repair buffers", "instances named ``rebuffer*``, ``input*``, ``output*``, ``split*`` and the like"),
]


def power_parts(data, cell):
    """Parts of a cell's power in W: clock pin internal, other internal, switching, leakage."""
    _, internal, switching, leakage, _ = data["signoff"][cell]
    role = data["roles"][cell]
    clock = data["clock_only"][cell][1] if role in ("flop", "sram") else 0.0
    return clock, internal - clock, switching, leakage


def group_rows(data):
    totals = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _, _ in GROUPS}
    for cell, role in data["roles"].items():
        if role == "physical":
            continue
        clock, internal, switching, leakage = power_parts(data, cell)
        if role in ("flop", "sram"):
            totals[f"{role} clock"][0] += 1
            totals[f"{role} clock"][1] += clock
            key = f"{role} other"
        else:
            key = role
        row = totals[key]
        row[0] += 0 if role in ("flop", "sram") else 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    totals["sram added"][0] = len(data["added"])
    totals["sram added"][4] = sum(data["added"].values())
    for row in totals.values():
        row[4] = row[4] or row[1] + row[2] + row[3]
    return totals


def unit_rows(data):
    columns = ("flops", "cells", "flop clock", "flop other", "gate", "logic", "sram", "sram added")
    rows = {unit: dict.fromkeys(columns, 0.0) for unit in UNIT_ORDER}
    for cell, unit in data["units"].items():
        role = data["roles"][cell]
        clock, internal, switching, leakage = power_parts(data, cell)
        row = rows[unit]
        if role == "flop":
            row["flops"] += 1
            row["flop clock"] += clock
            row["flop other"] += internal + switching + leakage
        elif role == "sram":
            row["cells"] += 1
            row["sram"] += clock + internal + switching + leakage
            row["sram added"] += data["added"][cell]
        elif role == "gate":
            row["cells"] += 1
            row["gate"] += internal + switching + leakage
        else:
            row["cells"] += 1
            row["logic"] += internal + switching + leakage
    return rows


def register_flops(data, register):
    pattern = re.compile(re.escape(register["prefix"] + register["register"]) + r"(\[\d+\])*(\$|$)")
    return sorted(cell for cell in data["netlist"].cells if data["roles"][cell] == "flop" and pattern.match(cell))


def write_table(data, args):
    report = data["report"]
    figures = report["figures"]
    settings = data["settings"]
    netlist = data["netlist"]
    total = figures["power_mw"] * 1e-3
    text = []
    add = text.append

    add(f".. Generated by scripts/power_table.py from {args.run} (make power-table). Edit the script, not this "
        "file.\n")
    title = f"Power of {report['name']} in its sign-off run"
    add(f"{title}\n{'=' * len(title)}\n")
    if "from_ns" in settings or "to_ns" in settings:
        window = (f"from {settings.get('from_ns', 'the start')} to {settings.get('to_ns', 'the end')} of that run "
                  f"({figures['workload_ns']:,.3f} ns)")
    else:
        window = f"the whole of that run ({figures['workload_ns']:,.3f} ns), since ``[power]`` sets no window"
    add(f"Sign-off's power run (sign-off {report['version']}) takes the activity of the bench run "
        f"``{report['workload']}`` over {window}, at a clock period of {figures['period_ns']} ns, in mode "
        f"``{report['mode']}`` at corner ``{report['corner']}``. Sign-off's own figures are "
        f"{figures['power_mw']:.3f} mW in all, with macro {figures['macro_power_mw']:.3f}, clock "
        f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, combinational "
        f"{figures['combinational_power_mw']:.3f} and leakage {figures['leakage_power_mw']:.3f} mW. Its instance "
        f"table sums to {sum(row[4] for row in data['signoff'].values()) * 1e3:.3f} mW, and it adds "
        f"{sum(data['added'].values()) * 1e3:.3f} mW for the {len(data['added'])} SRAMs (``macro_mw`` in "
        f"``[power]``).\n")
    add("The clock-only run repeats sign-off's power setup (same Liberty files, database, parasitics, port "
        "loads and activity) with every pin that is not on a clock net, and every input port but the clock, "
        "held at 0. A register's internal power in that run is its clock pin's.\n")

    # By group
    add("By group\n--------\n")
    totals = group_rows(data)
    rows = []
    for key, title, found in GROUPS:
        count, internal, switching, leakage, power = totals[key]
        parts = ["", "", ""] if key == "sram added" else [mw(internal), mw(switching), mw(leakage)]
        rows.append([title, int(count) or "", *parts, mw(power), share(power, total), found])
    grand = sum(row[4] for row in totals.values())
    rows.append(["total", sum(int(row[0]) for key, row in totals.items() if key != "sram added"),
                 mw(sum(row[1] for row in totals.values())), mw(sum(row[2] for row in totals.values())),
                 mw(sum(row[3] for row in totals.values())), mw(grand), share(grand, total), ""])
    add(simple_table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share", "found as"],
                     rows, right=(1, 2, 3, 4, 5, 6)))
    add("Cell counts of the split groups stand on their first row. Fill, decap and tap cells have no power.\n")

    # By unit
    add("By unit\n-------\n")
    units = unit_rows(data)
    rows = []
    sums = defaultdict(float)
    for unit in UNIT_ORDER:
        row = units[unit]
        row["total"] = row["flop clock"] + row["flop other"] + row["gate"] + row["logic"] + row["sram"] + row["sram added"]
        for key, value in row.items():
            sums[key] += value
        rows.append([UNIT_TITLES[unit], int(row["flops"]), int(row["cells"]), mw(row["flop clock"]),
                     mw(row["flop other"]), mw(row["gate"]), mw(row["logic"]), mw(row["sram"]), mw(row["sram added"]),
                     mw(row["total"]), share(row["total"], total)])
    rows.append(["total", int(sums["flops"]), int(sums["cells"]), mw(sums["flop clock"]), mw(sums["flop other"]),
                 mw(sums["gate"]), mw(sums["logic"]), mw(sums["sram"]), mw(sums["sram added"]), mw(sums["total"]),
                 share(sums["total"], total)])
    add(simple_table(["unit", "flops", "other cells", "clock pins mW", "flops other mW", "clock gates mW",
                      "logic mW", "SRAM mW", "SRAM added mW", "total mW", "share"], rows, right=range(1, 11)))
    add("Registers, SRAMs and clock gates belong to the unit that their instance name starts with (``u_drain``'s "
        "packer is its ``" + "``, ``".join(PACKER_REGISTERS) + "`` registers), and registers "
        "without a unit prefix to ``riu_slice`` itself. A register that a functional port reaches through buffers "
        "alone, or that reaches one, is a port register instead, with the buffers on that path. Every other cell "
        "belongs to the unit whose registers, SRAMs, clock gates or ports its outputs reach through logic. A cell "
        "that reaches several units is shared. The clock tree holds the buffers and inverters on the clock nets.\n")

    # Gating
    add("Clock gating by unit\n--------------------\n")
    rows = []
    gated_total = 0
    flops_total = 0
    for unit in UNIT_ORDER:
        flops = [cell for cell, owner in data["units"].items() if owner == unit and data["roles"][cell] == "flop"]
        if not flops:
            continue
        gated = sum(1 for cell in flops if data["leaves"][cell]["gated"])
        gated_total += gated
        flops_total += len(flops)
        clock_power = sum(data["clock_only"][cell][1] for cell in flops)
        rows.append([UNIT_TITLES[unit], len(flops), gated, share(gated, len(flops)), mw(clock_power)])
    rows.append(["total", flops_total, gated_total, share(gated_total, flops_total),
                 mw(sum(data["clock_only"][cell][1] for cell, role in data["roles"].items() if role == "flop"))])
    add(simple_table(["unit", "flops", "behind a clock gate", "share", "clock pins mW"], rows, right=(1, 2, 3, 4)))
    add("A register is behind a clock gate when a clock gate's output drives its clock pin, directly or through "
        "buffers and inverters.\n")

    add("Registers that load on an enable on the free clock\n"
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    rows = []
    unread = []
    enable_power = 0.0
    for register in data["registers"]:
        if register["enable"] is None or not re.fullmatch(r"(clk|core_clk)", register["clock"]):
            continue
        flops = register_flops(data, register)
        name = register["prefix"] + register["register"]
        duties = [duty for duty in (enable_duty(netlist, data["activity"], cell, data["reset_fixed"]) for cell in flops)
                  if duty is not None]
        if duties:
            low, high = min(duties), max(duties)
            duty = f"{statistics.fmean(duties) * 100:.2f} %"
            if high - low > 0.00005:
                duty += f" ({low * 100:.2f} to {high * 100:.2f})"
            if len(duties) < len(flops):
                duty += f", {len(duties)} of {len(flops)} flops"
        else:
            duty = "not found"
            unread.append(name)
        clock_power = sum(data["clock_only"][cell][1] for cell in flops)
        enable_power += clock_power
        rows.append([name, len(flops), f"{register['file']}:{register['line']}", "yes" if register["reset"] else "no",
                     duty, mw(clock_power), register["enable"]])
    rows.sort(key=lambda row: -float(row[5]))
    rows.append(["total", sum(row[1] for row in rows), "", "", "", mw(enable_power), ""])
    add(simple_table(["register", "flops", "RTL", "reset", "load duty", "clock pins mW", "loads on"], rows,
                     right=(1, 5)))
    note = ("The list holds every register of an ``always_ff`` on the module's own clock whose assignment stands "
            "under a condition other than the reset, with the line of its first such assignment. Its flops are "
            "the layout's registers of that name. The load duty is the share of the window in which the logic in "
            "front of a flop is free to change it. It is read from the activity of a net within four cells of the "
            "D pin (the select of the hold mux) whose value alone makes D equal the flop's own output, with the "
            "slice's reset taken as released, and is averaged over the flops, with the range where they differ. "
            "Where several nets qualify, the least often free is taken, so a counter bit gives the share of cycles "
            "in which it may toggle.")
    if unread:
        note += (" For " + ", ".join(f"``{name}``" for name in unread) + " no single net holds the flops, "
                 "because their logic sets, clears or counts without a separate hold mux, so no duty is given.")
    add(note + "\n")
    gated_registers = sorted({register["prefix"] + register["register"] for register in data["registers"]
                              if not re.fullmatch(r"(clk|core_clk)", register["clock"])})
    if gated_registers:
        add("Registers on gated clocks, and so not listed: " + ", ".join(f"``{name}``" for name in gated_registers)
            + ".\n")

    # Clock tree
    add("Clock tree\n----------\n")
    cells = data["clock_cells"]
    rows = []
    by_level = defaultdict(lambda: [0, 0.0])
    for cell, entry in cells.items():
        key = (entry["level"], entry["role"], netlist.cells[cell])
        by_level[key][0] += 1
        by_level[key][1] += data["signoff"][cell][4]
    for (level, role, master), (count, power) in sorted(by_level.items()):
        rows.append([level, role, master, count, mw(power)])
    tree_power = sum(data["signoff"][cell][4] for cell in cells)
    rows.append(["total", "", "", len(cells), mw(tree_power)])
    add(simple_table(["level", "role", "cell", "count", "power mW"], rows, right=(3, 4)))
    add(f"Level 1 is driven by the ``{report['clock']}`` port, and each buffer, inverter or clock gate adds one.\n")

    depths = defaultdict(lambda: [0, 0, 0])
    for cell, leaf in data["leaves"].items():
        row = depths[leaf["depth"]]
        row[0 if leaf["role"] == "flop" else 2] += 1
        row[1] += 1 if leaf["role"] == "flop" and leaf["gated"] else 0
    add(simple_table(["clock cells on the path", "registers", "of them gated", "SRAMs"],
                     [[depth, *row] for depth, row in sorted(depths.items())], right=(1, 2, 3)))

    lengths = data["lengths"]
    gated_length = sum(length for net, length in lengths.items() if data["clock_nets"][net]["gated"])
    clock_length = sum(lengths.values())
    add(f"The {len(lengths)} clock nets are routed with {clock_length:,.1f} um of wire, "
        f"{share(clock_length, figures['wire_length_um'])} of the "
        f"{figures['wire_length_um']:,.1f} um that sign-off reports for every signal net. "
        f"{gated_length:,.1f} um of it lies behind clock gates. Lengths are read from the routed DEF beside the "
        "database.\n")

    # SRAM clock pins
    add("SRAM clock pins\n~~~~~~~~~~~~~~~\n")
    rows = []
    energies = []
    for cell in sorted(data["added"]):
        leaf = data["leaves"].get(cell)
        if leaf is None:
            fail(f"the clock does not reach the SRAM {cell}")
        driver = data["clock_nets"][leaf["net"]]["driver"]
        enable = data["activity"].get(f"{cell}.ce_in")
        clock_activity = data["activity"].get(f"{cell}.{leaf['pin']}")
        if enable is None or clock_activity is None:
            fail(f"activity.tcl has no ce_in or clock activity for {cell}")
        clock_internal = data["clock_only"][cell][1]
        energies.append(clock_internal / clock_activity[0])
        rows.append([cell, leaf["net"], f"{driver} ({netlist.cells[driver]})" if driver else "the port",
                     f"{enable[1] * 100:.2f} %", mw(clock_internal), mw(data["signoff"][cell][1]),
                     mw(data["signoff"][cell][3])])
    add(simple_table(["SRAM", "clock net", "driven by", "ce_in duty", "clock-only internal mW", "internal mW",
                      "leakage mW"], rows, right=(3, 4, 5, 6)))
    liberty = data["sram_liberty"]
    rise, fall = liberty["energies"]["rise_power"], liberty["energies"]["fall_power"]
    condition = "under a ``when`` condition" if liberty["conditional"] else "with no ``when`` condition"
    add(f"The SRAM's Liberty gives its ``clk`` pin a rise_power of {', '.join(f'{value:g}' for value in rise)} and a "
        f"fall_power of {', '.join(f'{value:g}' for value in fall)} (one value for each input slew), {condition}, "
        f"so every clock edge is charged whether ``ce_in`` is asserted or not. The clock-only run, with ``ce_in`` "
        f"held at 0, gives {statistics.fmean(energies) * 1e12:.3f} pJ per clock edge, and the SRAM's leakage is "
        f"{liberty['leakage_uw']:g} uW.\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of the slice")
    parser.add_argument("--run", required=True, help="the sign-off run, by commit, as the table's header names it")
    parser.add_argument("--out", type=Path, default=Path("build/power"))
    parser.add_argument("--config", type=Path, default=Path("signoff/riu_slice.toml"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--top", default="riu_slice")
    parser.add_argument("--modules", nargs="+",
                        default=["riu_filter", "riu_directory", "riu_writeset", "riu_drain", "riu_slice"])
    parser.add_argument("--reset-register", default="reset_n_q", help="the register that holds the slice's reset")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        data = build(args)
        text = write_table(data, args)
    except (TableError, OSError) as error:
        print(f"power-table: FAIL {error}", file=sys.stderr)
        return 1
    target = args.out / "power_table.rst"
    target.write_text(text)
    print(f"power-table: {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
