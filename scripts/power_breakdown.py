#!/usr/bin/env python3
"""Power by unit and group from a table of instance power and the netlist"""

import argparse
import collections
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock_tree", "clock_gates", "flops", "memories", "buffers", "combinational"]
GROUP_NAMES = {
    "clock_tree": "clock tree buffers",
    "clock_gates": "clock gates",
    "flops": "flops",
    "memories": "memories",
    "buffers": "hold and repair buffers",
    "combinational": "combinational",
    "leakage": "leakage (all cells)",
}
CLOCK_TREE = "clock_tree"

# Names that the flow's stages give the cells they insert
INSERTED_BUFFER = re.compile(
    r"^(place|fanout|hold|wire|rebuffer|load_slew|split|input|output)\d+$|^\w+_memory_(hold|out)\d+$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
FLOP_CELL = re.compile(r"^sg13g2_(s?df|dlh|dll)\w*$")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp\w*$")
FILL_CELL = re.compile(r"^sg13g2_fill_\d+$")

# Nets with more loads than this are clocks, resets or enables, and say
# nothing about where a cell belongs.
VOTING_FANOUT = 32


class PowerError(Exception):
    pass


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise PowerError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise PowerError(f"{path} line {number}: no instance or cell name")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise PowerError(f"{path} line {number}: a power figure is not a number")
            values = (internal, switching, leakage, total)
            if not all(math.isfinite(value) for value in values):
                raise PowerError(f"{path} line {number}: a power figure is not finite")
            # Antenna diodes' Liberty gives them a small negative internal power.
            if min(switching, leakage) < 0:
                raise PowerError(f"{path} line {number}: negative switching or leakage power")
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                raise PowerError(f"{path} line {number}: total is not the sum of its parts")
            if name in rows:
                raise PowerError(f"{path} line {number}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise PowerError(f"{path}: no instance")
    return rows


def read_directions(paths):
    """Output pins and buses of each Liberty cell"""
    outputs = collections.defaultdict(set)
    pin = re.compile(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*(?:[^{}]*?)\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        text = open(path).read()
        cells = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        if not cells:
            raise PowerError(f"{path}: no cell")
        starts = [start for start, _ in cells] + [len(text)]
        for index, (start, cell) in enumerate(cells):
            for match in pin.finditer(text, start, starts[index + 1]):
                if match.group(2) in ("output", "inout"):
                    outputs[cell].add(match.group(1))
    return outputs


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_names(expression):
    """Nets of a connection in order, bits of a concatenation included, None for a constant"""
    names = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+", expression):
        if "'" in token:
            names.append(None)
        else:
            names.append(token[1:] if token.startswith("\\") else token)
    return names


def read_netlist(path):
    """Port bits, and the cell and the net on each pin bit of every instance, of a
    flat netlist"""
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise PowerError(f"{path}: no module")
    ports = []
    instances = {}
    statement = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
    for body in module.group(2).split(";"):
        body = body.strip()
        keyword = body.split()[0] if body else ""
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
            for name in declaration.group(3).split(","):
                name = name.strip()
                if declaration.group(1) is None:
                    ports.append(name)
                else:
                    high, low = int(declaration.group(1)), int(declaration.group(2))
                    ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            continue
        if keyword in ("", "wire", "assign", "supply0", "supply1"):
            continue
        match = statement.match(body)
        if not match:
            raise PowerError(f"{path}: unread statement '{body[:80]}'")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = net_names(pin.group(2))
            if pin.group(2).strip().startswith("{"):
                for bit, net in enumerate(nets):
                    pins[f"{pin.group(1)}[{len(nets) - 1 - bit}]"] = net
            elif nets:
                pins[pin.group(1)] = nets[0]
        instances[name] = (cell, pins)
    if not instances:
        raise PowerError(f"{path}: no instance")
    return ports, instances


def is_output(outputs, cell, pin):
    return pin.split("[")[0] in outputs.get(cell, ())


def unit_prefix(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


def group_of(name, cell):
    if cell.startswith("RM_"):
        return "memories"
    if name.startswith("clkbuf_tree_"):
        return "clock_tree"
    if CLOCK_GATE_CELL.match(cell):
        return "clock_gates"
    if FLOP_CELL.match(cell):
        return "flops"
    if INSERTED_BUFFER.match(name) and BUFFER_CELL.match(cell):
        return "buffers"
    return "combinational"


def assign_units(instances, outputs):
    """Unit of each instance: its own name's prefix, else its output net's,
    else the vote of its neighbours, where drivers count twice as much as loads"""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if is_output(outputs, cell, pin):
                drivers[net] = name
            else:
                loads[net].append(name)

    units = {}
    for name, (cell, pins) in instances.items():
        if name.startswith("clkbuf_tree_"):
            units[name] = CLOCK_TREE
            continue
        unit = unit_prefix(name)
        if unit is None:
            unit = next((unit_prefix(net) for pin, net in pins.items()
                         if net and is_output(outputs, cell, pin) and unit_prefix(net)), None)
        if unit:
            units[name] = unit

    while True:
        votes = {}
        for name, (cell, pins) in instances.items():
            if name in units:
                continue
            tally = collections.Counter()
            for pin, net in pins.items():
                if net is None or len(loads[net]) > VOTING_FANOUT:
                    continue
                if is_output(outputs, cell, pin):
                    for load in loads[net]:
                        if units.get(load, CLOCK_TREE) != CLOCK_TREE:
                            tally[units[load]] += 1
                elif unit_prefix(net):
                    tally[unit_prefix(net)] += 2
                elif units.get(drivers.get(net), CLOCK_TREE) != CLOCK_TREE:
                    tally[units[drivers[net]]] += 2
            if tally:
                best = max(tally.values())
                votes[name] = min(unit for unit, count in tally.items() if count == best)
        if not votes:
            break
        units.update(votes)
    return units


def breakdown(rows, instances, outputs):
    # Netlists leave out the fill cells, which draw nothing.
    missing = sorted(name for name in set(rows) - set(instances)
                     if not (FILL_CELL.match(rows[name][0]) and sum(rows[name][1:]) == 0))
    if missing:
        raise PowerError(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    unlisted = sorted(set(instances) - set(rows))
    if unlisted:
        raise PowerError(f"{len(unlisted)} instances of the netlist have no power, such as {unlisted[0]}")
    units = assign_units(instances, outputs)
    table = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage) in rows.items():
        if name not in instances:
            continue
        if cell != instances[name][0]:
            raise PowerError(f"{name} is a {cell} in the power table and a {instances[name][0]} in the netlist")
        unit = units.get(name, "top")
        table[unit][group_of(name, cell)] += internal + switching
        table[unit]["leakage"] += leakage
    return table


def write_tsv(table, path):
    columns = GROUPS + ["leakage"]
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    with open(path, "w") as handle:
        handle.write("unit\t" + "\t".join(f"{column}_mw" for column in columns) + "\ttotal_mw\n")
        for unit in order + ["total"]:
            values = [sum(table[row][column] for row in order) if unit == "total" else table[unit][column]
                      for column in columns]
            handle.write(unit + "\t" + "\t".join(f"{1e3 * value:.4f}" for value in values)
                         + f"\t{1e3 * sum(values):.4f}\n")


def report(table, allowance):
    columns = GROUPS + ["leakage"]
    total = sum(sum(row.values()) for row in table.values())
    lines = [f"total {1e3 * total:.2f} mW", "", f"{'group':34s} {'mW':>8s} {'share':>6s}"]
    for column in columns:
        value = sum(row[column] for row in table.values())
        name = GROUP_NAMES[column] + (" (allowance)" if column == "clock_tree" and allowance else "")
        lines.append(f"{name:34s} {1e3 * value:8.3f} {100 * value / total:5.1f}%")
    lines += ["", f"{'unit':14s} {'mW':>8s} {'share':>6s}"]
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        value = sum(table[unit].values())
        lines.append(f"{unit:14s} {1e3 * value:8.3f} {100 * value / total:5.1f}%")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instance power table (instance, cell, internal, switching, leakage, total in W)")
    parser.add_argument("netlist", help="flat Verilog netlist with the same instances")
    parser.add_argument("liberty", nargs="+", help="Liberty files that give the cells' pin directions")
    parser.add_argument("--tsv", required=True, help="breakdown table to write, in mW")
    parser.add_argument("--clock-tree-allowance", type=float, default=0.0,
                        help="clock tree power in W to add for a database without its tree")
    arguments = parser.parse_args()
    rows = read_instances(arguments.instances)
    _, instances = read_netlist(arguments.netlist)
    outputs = read_directions(arguments.liberty)
    unknown = sorted({cell for cell, _ in instances.values()} - set(outputs))
    unknown = [cell for cell in unknown if not re.match(r"sg13g2_(fill|decap|antenna)", cell)]
    if unknown:
        raise PowerError(f"no Liberty gives the pins of {', '.join(unknown)}")
    table = breakdown(rows, instances, outputs)
    if arguments.clock_tree_allowance:
        if any(name.startswith("clkbuf_tree_") for name in instances):
            raise PowerError("a clock tree allowance for a netlist with its tree")
        table[CLOCK_TREE]["clock_tree"] += arguments.clock_tree_allowance
    write_tsv(table, arguments.tsv)
    print(report(table, arguments.clock_tree_allowance))


if __name__ == "__main__":
    try:
        main()
    except (PowerError, OSError) as error:
        print(f"POWER BREAKDOWN FAIL {error}")
        sys.exit(1)
