#!/usr/bin/env python3
"""Cut nets out of a routed level's SPEF into a small case's SPEF.

Each net is given as TOP_NET=CASE_NET, and instances as TOP_INSTANCE=CASE_INSTANCE. A copy of a net may
rename a pin node (CASE_INSTANCE:PIN=CASE_INSTANCE:PIN) or turn it into an inner node (PIN=-). Coupling
capacitors to nets outside the case go to ground on their own node, as the open timer reads them anyway.
"""

import argparse
import re


def sections(path):
    names = {}
    nets = {}
    header = []
    with open(path) as spef:
        lines = spef.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            index += 1
            while index < len(lines) and not lines[index].startswith("*PORTS"):
                found = re.match(r"(\*\d+) (\S+)$", lines[index])
                if found:
                    names[found.group(1)] = found.group(2)
                index += 1
            continue
        if line.startswith("*D_NET"):
            start = index
            while not lines[index].startswith("*END"):
                index += 1
            nets[line.split()[1]] = lines[start:index + 1]
        elif not nets and not names and line.startswith("*") and not line.startswith("*PORTS"):
            header.append(line)
        index += 1
    return header, names, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", action="append", default=[], help="TOP_NET=CASE_NET[,OLD_NODE=NEW_NODE...]")
    parser.add_argument("--instance", action="append", default=[], help="TOP_INSTANCE=CASE_INSTANCE")
    parser.add_argument("--port", action="append", default=[], help="TOP_PORT=CASE_PORT")
    parser.add_argument("--cell", action="append", default=[], help="TOP_CELL=CASE_CELL in the driver fields")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--append", action="store_true", help="add the nets and ports to an SPEF of the case")
    args = parser.parse_args()

    header, names, nets = sections(args.spef)
    ids = {name: key for key, name in names.items()}
    instances = dict(item.split("=") for item in args.instance)
    ports = dict(item.split("=") for item in args.port)
    cell_types = dict(item.split("=") for item in args.cell)

    fixed = {"*DESIGN": f'"{args.design}"', "*PROGRAM": '"cut_spef.py"', "*VERSION": '""'}
    out = [f"{line.split()[0]} {fixed[line.split()[0]]}" if line.split()[0] in fixed else line for line in header]
    out += ["", "*PORTS"]
    case_ports = []
    body = []
    for item in args.net:
        spec, *renames = item.split(",")
        top_net, case_net = spec.split("=")
        renames = dict(rename.split("=") for rename in renames)
        key = ids.get(top_net, top_net)
        lines = nets[key]
        own = key + ":"

        def node(token):
            if token.startswith(own):
                return f"{case_net}:{token[len(own):]}"
            if ":" in token:
                instance, pin = token.split(":")
                instance = names.get(instance, instance)
                if instance not in instances:
                    return None
                name = f"{instances[instance]}:{pin}"
                if name in renames:
                    return f"{case_net}:{pin.lower()}_open" if renames[name] == "-" else renames[name]
                return name
            if token in ports:
                return ports[token]
            return None

        members = set()
        part = None
        for line in lines[1:-1]:
            if line in ("*CONN", "*CAP", "*RES"):
                part = line
            elif part == "*CONN":
                members.add(line.split()[1])

        conn = []
        caps = []
        resistors = []
        part = None
        for line in lines[1:-1]:
            if line in ("*CONN", "*CAP", "*RES"):
                part = line
                continue
            fields = line.split()
            if part == "*CONN":
                name = node(fields[1])
                if name is None or name.endswith("_open"):
                    continue
                if fields[0] == "*P":
                    case_ports.append(f"{name} {fields[2]}")
                conn.append(" ".join([fields[0], name] + [cell_types.get(field, field) for field in fields[2:]]))
            elif part == "*CAP" and len(fields) == 3:
                caps.append([node(fields[1]), float(fields[2])])
            elif part == "*CAP":
                # coupling to another net, grounded on this net's own node
                mine = fields[1] if fields[1].startswith(own) or fields[1] in members else fields[2]
                caps.append([node(mine), float(fields[3])])
            elif part == "*RES":
                resistors.append((node(fields[1]), node(fields[2]), fields[3]))
        merged = {}
        for name, value in caps:
            merged[name] = merged.get(name, 0.0) + value
        total = sum(merged.values())
        body += ["", f"*D_NET {case_net} {total:.6g}", "*CONN"] + conn + ["*CAP"]
        body += [f"{number} {name} {value:.6g}" for number, (name, value) in enumerate(merged.items(), 1)]
        body += ["*RES"] + [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(resistors, 1)]
        body += ["*END"]
    if args.append:
        with open(args.out) as spef:
            old = spef.read().splitlines()
        first_net = next(number for number, line in enumerate(old) if line.startswith("*D_NET")) - 1
        out = old[:first_net] + case_ports + old[first_net:] + body
    else:
        out += case_ports + body
    with open(args.out, "w") as spef:
        spef.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
