#!/usr/bin/env python3
"""Power between pulses and energy per pulse, by unit, from windows of the
workload run that an estimate folder holds"""

import concurrent.futures
import os
import re
import subprocess
import sys

from power_breakdown import PowerError

PERIOD_NS = 8.5
PULSE_CYCLES = 1200
# The first two pulses pull the tracking loop in, and the last one ends the run.
FIRST_PULSE = 2
LAST_PULSE = 5
# Each pulse's correlation, estimate and loop update are over 260 cycles after
# its start.
QUIET_AFTER_CYCLES = 400
# Stops fall between the inputs' change and the next rising edge.
STOP_BEFORE_EDGE_NS = 2.0
ACCESSES = re.compile(r"^MEMORY ACCESSES (\w+) workload_activity\.bench\.dut\.\\?(\S+?) ?\.accesses((?: \d+){8})$")


def run(command, log, environment=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, **(environment or {})), timeout=1800)
    if status != 0:
        raise PowerError(f"{command[0]} stopped with status {status}, see {log}")


def pulse_starts(log):
    starts = [float(match.group(1)) for match in re.finditer(r"^PULSE START ([0-9.]+)$", open(log).read(), re.M)]
    if len(starts) != 7:
        raise PowerError(f"{log}: {len(starts)} pulse starts, the workload has 7")
    for first, second in zip(starts, starts[1:]):
        if round((second - first) / PERIOD_NS) != PULSE_CYCLES:
            raise PowerError(f"{log}: pulse starts {first} and {second} ns are not {PULSE_CYCLES} cycles apart")
    return starts


def stopped_run(folder, binary, stop_ns, name):
    saif = f"{folder}/{name}.saif"
    log = f"{folder}/{name}.log"
    run([binary, "+test=workload", "+period_ns=8.5", f"+saif={saif}", f"+stop_ns={stop_ns:.3f}"], log)
    text = open(log).read()
    if not re.search(r"^ACTIVITY STOP ", text, re.M):
        raise PowerError(f"{log}: the run ended before {stop_ns:.3f} ns")
    counts = [" ".join([match.group(1), match.group(2)] + match.group(3).split())
              for match in map(ACCESSES.match, text.splitlines()) if match]
    if not counts:
        raise PowerError(f"{log}: no memory access counted")
    with open(f"{folder}/{name}_accesses.txt", "w") as handle:
        handle.write("\n".join(counts) + "\n")
    return saif, f"{folder}/{name}_accesses.txt"


def window_power(estimate, database, folder, windows, libraries, stripped):
    """Breakdown of the activity summed over windows, each a pair of stopped
    runs (end, start)"""
    os.makedirs(folder, exist_ok=True)
    (first_end, first_start), more = windows[0], windows[1:]
    python = [sys.executable]
    extra_activity = [argument for (end_saif, _), (start_saif, _) in more
                      for argument in ("--window", end_saif, start_saif)]
    extra_accesses = [argument for (_, end_accesses), (_, start_accesses) in more
                      for argument in ("--window", end_accesses, start_accesses)]
    run(python + ["scripts/power_activity.py", first_end[0], f"{estimate}/netlist.v", f"{folder}/pins.saif"]
        + libraries + ["--since", first_start[0]] + extra_activity, f"{folder}/activity.log")
    run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/power_estimate.tcl"], f"{folder}/power.log",
        {"POWER_DB": database, "POWER_SAIF": f"{folder}/pins.saif", "POWER_OUT": folder,
         "POWER_MEMORY_LIBS": " ".join(stripped), "POWER_MIN_ANNOTATED": os.environ.get("POWER_MIN_ANNOTATED", "95")})
    run(python + ["scripts/power_memories.py", "energy", first_end[1], f"{folder}/pins.saif",
                  f"{folder}/openroad_instances.tsv", f"{folder}/instances.tsv"] + libraries[1:]
        + ["--since", first_start[1]] + extra_accesses, f"{folder}/memories.tsv")
    allowance = open(f"{folder}/clock_tree_allowance.txt").read().strip()
    run(python + ["scripts/power_breakdown.py", f"{folder}/instances.tsv", f"{estimate}/netlist.v"] + libraries
        + ["--clock-tree-allowance", allowance, "--tsv", f"{folder}/breakdown.tsv"], f"{folder}/breakdown.txt")
    totals = {}
    with open(f"{folder}/breakdown.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            totals[fields[0]] = float(fields[header.index("total_mw")])
    return totals


def main(arguments):
    if len(arguments) != 2:
        raise PowerError("usage: power_pulse.py DATABASE ESTIMATE_FOLDER")
    database, estimate = arguments
    binary = f"{estimate}/obj/Vworkload_activity"
    for file in (database, binary, f"{estimate}/run.log", f"{estimate}/netlist.v"):
        if not os.path.exists(file):
            raise PowerError(f"{file} is missing (run power-estimate on the same database first)")
    libraries = [os.environ["STDCELL_LIB_TYP"]]
    stripped = []
    for name in sorted(os.listdir(estimate)):
        if name.startswith("RM_") and name.endswith("_typ_1p20V_25C.lib"):
            libraries.append(f"{os.environ['SRAM_DIR']}/lib/{name}")
            stripped.append(f"{estimate}/{name}")
    if not stripped:
        raise PowerError(f"{estimate} holds no memory Liberty")

    # Stopped runs
    # The runs take one thread each, so up to THREADS of them go at once.
    starts = pulse_starts(f"{estimate}/run.log")
    folder = f"{estimate}/pulse"
    os.makedirs(folder, exist_ok=True)
    stops = {f"pulse{index}": starts[index] - STOP_BEFORE_EDGE_NS for index in range(FIRST_PULSE, LAST_PULSE + 1)}
    stops.update({f"quiet{index}": starts[index] + QUIET_AFTER_CYCLES * PERIOD_NS - STOP_BEFORE_EDGE_NS
                  for index in range(FIRST_PULSE, LAST_PULSE)})
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("THREADS", "4"))) as pool:
        futures = {name: pool.submit(stopped_run, folder, binary, stop, name) for name, stop in stops.items()}
        runs = {name: future.result() for name, future in futures.items()}

    # Windows
    # The periods hold three whole pulse periods, and the quiet windows the
    # last 800 cycles of each of them.
    periods = window_power(estimate, database, f"{folder}/periods",
                           [(runs[f"pulse{LAST_PULSE}"], runs[f"pulse{FIRST_PULSE}"])], libraries, stripped)
    between = window_power(estimate, database, f"{folder}/between",
                           [(runs[f"pulse{index + 1}"], runs[f"quiet{index}"])
                            for index in range(FIRST_PULSE, LAST_PULSE)], libraries, stripped)

    cycles = [PULSE_CYCLES, 10 * PULSE_CYCLES]
    lines = ["unit\tbetween_pulses_mw\tpulse_nj\t" + "\t".join(f"at_{count}_cycles_mw" for count in cycles)]
    rows = {}
    for unit in periods:
        if unit not in between:
            raise PowerError(f"unit {unit} has no power between pulses")
        pulse_nj = (periods[unit] - between[unit]) * PULSE_CYCLES * PERIOD_NS * 1e-3
        rows[unit] = [between[unit], pulse_nj] + [between[unit] + pulse_nj / (count * PERIOD_NS * 1e-3)
                                                  for count in cycles]
    for unit, values in sorted(rows.items(), key=lambda item: -item[1][2]):
        lines.append(unit + "\t" + "\t".join(f"{value:.4f}" for value in values))
    with open(f"{folder}/pulse.tsv", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    total = rows["total"]
    print(f"{'unit':14s} {'between pulses':>15s} {'per pulse':>10s}   share at {cycles[0]} and {cycles[1]} cycles")
    for unit, values in sorted(rows.items(), key=lambda item: -item[1][2]):
        print(f"{unit:14s} {values[0]:12.3f} mW {values[1]:7.1f} nJ   "
              f"{100 * values[2] / total[2]:5.1f}% {100 * values[3] / total[3]:5.1f}%")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (PowerError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"POWER PULSE FAIL {error}")
        sys.exit(1)
