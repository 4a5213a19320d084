#!/usr/bin/env python3
"""Clock energy of the memory macros from counted accesses"""

import argparse
import re
import sys

from power_breakdown import COLUMNS, PowerError, read_instances

ENABLES = ("A_MEN", "A_WEN", "A_REN")


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise PowerError("unbalanced braces")


def clock_pin(text, path):
    match = re.search(r"\bpin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not match:
        raise PowerError(f"{path}: no pin A_CLK")
    return match.start(), block_end(text, match.end() - 1)


def power_groups(text, start, end):
    groups = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text[start:end]):
        group_start = start + match.start()
        groups.append((group_start, block_end(text, start + match.end() - 1)))
    return groups


def condition_edges(when, path):
    """Indices {A_MEN, A_WEN, A_REN} that satisfy a conjunction of enable levels"""
    levels = {}
    for term in when.split("&"):
        term = term.strip()
        name = term.lstrip("!").strip()
        if name not in ENABLES:
            raise PowerError(f"{path}: condition '{when}' is not a conjunction of {', '.join(ENABLES)}")
        levels[name] = 0 if term.startswith("!") else 1
    if len(levels) != len(ENABLES):
        raise PowerError(f"{path}: condition '{when}' leaves an enable open")
    return (levels["A_MEN"] << 2) | (levels["A_WEN"] << 1) | levels["A_REN"]


def scalar(group, kind, path):
    match = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', group)
    if not match:
        raise PowerError(f"{path}: no scalar {kind} in a clock power group")
    return float(match.group(1))


def clock_energies(path):
    """Energy in pJ of one rising clock edge for each enable index, and the
    Liberty text without the clock pin's internal power"""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)', text)
    if not unit or (float(unit.group(1)), unit.group(2).lower()) != (1.0, "pf"):
        raise PowerError(f"{path}: expected a capacitive load unit of 1 pF (energy in pJ)")
    start, end = clock_pin(text, path)
    energies = {}
    for group_start, group_end in power_groups(text, start, end):
        group = text[group_start:group_end]
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        if not when:
            raise PowerError(f"{path}: a clock power group has no condition")
        index = condition_edges(when.group(1), path)
        if scalar(group, "fall_power", path) != 0.0:
            raise PowerError(f"{path}: clock energy on the falling edge is not counted")
        energies[index] = scalar(group, "rise_power", path)
    if len(energies) != 8:
        raise PowerError(f"{path}: {len(energies)} of 8 enable conditions have a clock energy")
    stripped = text
    for group_start, group_end in reversed(power_groups(text, start, end)):
        stripped = stripped[:group_start] + stripped[group_end:]
    return energies, stripped


def strip(library, output):
    _, stripped = clock_energies(library)
    with open(output, "w") as handle:
        handle.write(stripped)


def read_accesses(path):
    """Rising clock edges by enable index for each macro instance"""
    accesses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 10:
                raise PowerError(f"{path} line {number}: expected cell, instance and 8 counts")
            cell, instance = fields[0], fields[1]
            try:
                edges = [int(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path} line {number}: a count is not a whole number")
            if instance in accesses:
                raise PowerError(f"{path} line {number}: {instance} is listed twice")
            accesses[instance] = (cell, edges)
    if not accesses:
        raise PowerError(f"{path}: no memory macro counted")
    return accesses


def saif_duration_ns(path):
    header = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\((TIMESCALE|DURATION)\s+(\S+?)\s*\)\s*$", line)
            if match:
                header[match.group(1)] = match.group(2)
            if "INSTANCE" in line:
                break
    scales = {"1fs": 1e-6, "1ps": 1e-3, "1ns": 1.0}
    if header.get("TIMESCALE") not in scales or not re.fullmatch(r"\d+", header.get("DURATION", "")):
        raise PowerError(f"{path}: no duration or time scale")
    duration = int(header["DURATION"]) * scales[header["TIMESCALE"]]
    if duration <= 0:
        raise PowerError(f"{path}: the run has no length")
    return duration


def window_accesses(end_path, start_path):
    accesses = read_accesses(end_path)
    earlier = read_accesses(start_path)
    if set(earlier) != set(accesses):
        raise PowerError(f"{start_path} counts other macros than {end_path}")
    for instance, (cell, edges) in accesses.items():
        edges = [count - before for count, before in zip(edges, earlier[instance][1])]
        if min(edges) < 0:
            raise PowerError(f"{instance} has fewer clock edges in {end_path} than in {start_path}")
        accesses[instance] = (cell, edges)
    return accesses


def energy(accesses_path, saif_path, instances_in, instances_out, libraries, since_path=None, windows=()):
    """Adds each macro's clock power over the run to its internal power, and
    lists the macros"""
    energies = {}
    for library in libraries:
        text = open(library).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
        if not cell:
            raise PowerError(f"{library}: no cell")
        energies[cell.group(1)] = clock_energies(library)[0]
    duration_ns = saif_duration_ns(saif_path)
    accesses = window_accesses(accesses_path, since_path) if since_path else read_accesses(accesses_path)
    for end_path, start_path in windows:
        more = window_accesses(end_path, start_path)
        if set(more) != set(accesses):
            raise PowerError(f"{end_path} counts other macros than {accesses_path}")
        for instance, (cell, edges) in more.items():
            accesses[instance] = (cell, [count + added for count, added in zip(accesses[instance][1], edges)])
    rows = read_instances(instances_in)
    macros = {name for name, row in rows.items() if row[0] in energies}
    if macros != set(accesses):
        unmatched = sorted(macros ^ set(accesses))
        raise PowerError(f"macros of the netlist and of the access counts differ: {', '.join(unmatched[:4])}")
    print("instance\tcell\treads\twrites\tclock_mw")
    for instance, (cell, edges) in sorted(accesses.items()):
        if rows[instance][0] != cell:
            raise PowerError(f"{instance} is a {rows[instance][0]}, counted as a {cell}")
        picojoules = sum(count * energies[cell][index] for index, count in enumerate(edges))
        watts = picojoules * 1e-12 / (duration_ns * 1e-9)
        cell, internal, switching, leakage = rows[instance]
        rows[instance] = (cell, internal + watts, switching, leakage)
        reads = sum(count for index, count in enumerate(edges) if index & 0b101 == 0b101)
        writes = sum(count for index, count in enumerate(edges) if index & 0b110 == 0b110)
        print(f"{instance}\t{cell}\t{reads}\t{writes}\t{1e3 * watts:.4f}")
    with open(instances_out, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for name, (cell, internal, switching, leakage) in rows.items():
            handle.write(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}\n")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "strip":
        strip(arguments[1], arguments[2])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["energy"])
    parser.add_argument("accesses", help="memory access counts of the bench's run")
    parser.add_argument("saif", help="pin activity over the same time")
    parser.add_argument("instances", help="instance power table without the memories' clock energy")
    parser.add_argument("output", help="instance power table to write")
    parser.add_argument("liberty", nargs="+", help="the memories' Liberty files")
    parser.add_argument("--since", help="access counts of the same run stopped earlier, which are taken off")
    parser.add_argument("--window", nargs=2, action="append", default=[], metavar=("END", "START"),
                        help="adds the accesses between two more stops of the same run")
    options = parser.parse_args(arguments)
    energy(options.accesses, options.saif, options.instances, options.output, options.liberty,
           options.since, options.window)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (PowerError, OSError, ValueError) as error:
        print(f"POWER ESTIMATE FAIL {error}")
        sys.exit(1)
