#!/usr/bin/env python3
"""Pin activity of a flat netlist from the net activity of its simulation"""

import argparse
import re
import sys

from power_breakdown import PowerError, is_output, read_directions, read_netlist

SCOPE = ["workload_activity", "bench", "dut"]
STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# OpenSTA finds an instance whose name holds brackets only when they are
# escaped and its dots are not.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_nets(path):
    """Header and each net's durations and toggle count in the bench's scope
    of the netlist"""
    header = {}
    nets = {}
    stack = []
    scope = []
    net_line = re.compile(r"\((\S+)" + "".join(rf"\s*\({state}\s+(\d+)\)" for state in STATES) + r"\s*\)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line == ")":
                if not stack:
                    raise PowerError(f"{path} line {number}: unbalanced parenthesis")
                if stack.pop() == "INSTANCE":
                    scope.pop()
                continue
            keyword = re.match(r"\((\w+)", line)
            if stack and stack[-1] == "NET":
                match = net_line.match(line)
                if not match:
                    raise PowerError(f"{path} line {number}: unread net '{line[:80]}'")
                if scope == SCOPE:
                    nets[unescape(match.group(1))] = dict(zip(STATES, (int(value) for value in match.groups()[1:])))
            elif keyword and keyword.group(1) in ("SAIFILE", "INSTANCE", "NET", "PORT") and not line.endswith(")"):
                stack.append("NET" if keyword.group(1) == "PORT" else keyword.group(1))
                if keyword.group(1) == "INSTANCE":
                    scope.append(unescape(line.split(None, 1)[1].strip()))
            elif keyword and stack == ["SAIFILE"] and line.endswith(")"):
                header[keyword.group(1)] = line[len(keyword.group(0)):-1].strip()
            else:
                raise PowerError(f"{path} line {number}: unread line '{line[:80]}'")
    if stack:
        raise PowerError(f"{path}: the file ends inside a group")
    if not re.fullmatch(r"\d+", header.get("DURATION", "")) or header.get("TIMESCALE") not in ("1ps", "1ns", "1fs"):
        raise PowerError(f"{path}: no duration or time scale")
    if not nets:
        raise PowerError(f"{path}: no net activity under {'/'.join(SCOPE)}")
    return header, nets


def entry(pin, record):
    return (f"({saif_name(pin)} (T0 {record['T0']}) (T1 {record['T1']}) (TZ {record['TZ']}) "
            f"(TX {record['TX']}) (TB {record['TB']}) (TC {record['TC']}))")


def window(header, nets, since_header, since_nets, path):
    """Activity between the end of an earlier, shorter run of the same bench and
    the end of this one"""
    if since_header["TIMESCALE"] != header["TIMESCALE"]:
        raise PowerError(f"{path}: another time scale")
    duration = int(header["DURATION"]) - int(since_header["DURATION"])
    if duration <= 0:
        raise PowerError(f"{path}: ends no earlier than the run it is taken from")
    difference = {}
    for net, record in nets.items():
        if net not in since_nets:
            raise PowerError(f"{path}: net {net} is missing")
        difference[net] = {state: record[state] - since_nets[net][state] for state in STATES}
        if min(difference[net].values()) < 0:
            raise PowerError(f"{path}: net {net} has less activity than in the run it is taken from")
    return dict(header, DURATION=str(duration)), difference


def add(header, nets, more_header, more_nets, path):
    if more_header["TIMESCALE"] != header["TIMESCALE"] or set(more_nets) != set(nets):
        raise PowerError(f"{path}: another time scale or other nets")
    total = {net: {state: record[state] + more_nets[net][state] for state in STATES} for net, record in nets.items()}
    return dict(header, DURATION=str(int(header["DURATION"]) + int(more_header["DURATION"]))), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("simulation", help="SAIF file of the bench's run")
    parser.add_argument("netlist", help="the flat netlist that was simulated")
    parser.add_argument("output", help="SAIF file of pin activity to write")
    parser.add_argument("liberty", nargs="+", help="Liberty files that give the cells' pin directions")
    parser.add_argument("--since", help="SAIF file of the same run stopped earlier, whose activity is taken off")
    parser.add_argument("--window", nargs=2, action="append", default=[], metavar=("END", "START"),
                        help="adds the activity between two more stops of the same run")
    arguments = parser.parse_args()
    header, nets = read_nets(arguments.simulation)
    if arguments.since:
        header, nets = window(header, nets, *read_nets(arguments.since), arguments.since)
    for end, start in arguments.window:
        header, nets = add(header, nets, *window(*read_nets(end), *read_nets(start), start), end)
    ports, instances = read_netlist(arguments.netlist)
    outputs = read_directions(arguments.liberty)
    found = 0
    pins = 0
    missing = {}
    with open(arguments.output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_activity")\n'
                     f"(DIVIDER / )\n(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        handle.write("(INSTANCE workload_activity\n(INSTANCE bench\n(INSTANCE dut\n(NET\n")
        for port in ports:
            if port in nets:
                handle.write(entry(port, nets[port]) + "\n")
        handle.write(")\n")
        for name, (cell, cell_pins) in instances.items():
            lines = []
            for pin, net in cell_pins.items():
                if net is None:
                    continue
                pins += 1
                if net in nets:
                    found += 1
                    lines.append(entry(pin, nets[net]))
                elif not is_output(outputs, cell, pin):
                    missing.setdefault(net, pin)
            if lines:
                handle.write(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        handle.write(")\n)\n)\n)\n")
    print(f"power_activity: {len(nets)} nets simulated, {found} of {pins} connected pins found")
    for net in sorted(missing)[:10]:
        print(f"power_activity: net {net} was not simulated")
    if len(missing) > 10:
        print(f"power_activity: {len(missing) - 10} more nets into inputs were not simulated")


if __name__ == "__main__":
    try:
        main()
    except (PowerError, OSError, ValueError) as error:
        print(f"POWER ESTIMATE FAIL {error}")
        sys.exit(1)
