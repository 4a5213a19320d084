#!/usr/bin/env python3
"""Layout reports beyond sign-off on the final GDS: metal density and the
cumulative antenna ratios.

usage: layout_reports.py density|antenna GDS TOP OUTDIR THREADS

density  runs the kit's density deck and writes each layer's density against
         its limits, from the deck's own density table.
antenna  runs a copy of the kit's antenna deck, made in OUTDIR at run time,
         in which a gate counts as protected only when a diode of more than
         0.16 um2 sits on its net, and in which every metal's ratio is
         summed from Metal1 up, as the rule text reads. The kit's deck
         counts a diode that a higher metal joins as protection already at
         the lower layers. The report lists every gate over a ratio of 200.

Both are reports, not pass or fail checks: they exit 0 whatever they find,
and fail only when the deck cannot run or its output cannot be read.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


def fail(message):
    print(f"FAIL layout report: {message}")
    sys.exit(1)


def run_deck(deck, gds, top, report, threads, log):
    # klayout takes a relative report path from the GDS's folder
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"klayout exited with {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")


# Each edit must match exactly as often as given, or the kit's deck has
# changed and the strict copy would not be what this report says.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\) / area\)", "area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{DECKS}'", 1),
]


def strict_deck(outdir):
    with open(os.path.join(DECKS, "antenna.drc")) as fh:
        text = fh.read()
    for pattern, replacement, count in STRICT_EDITS:
        text, made = re.subn(pattern, lambda _m: replacement, text)
        if made != count:
            fail(f"the kit's antenna deck matched '{pattern}' {made} times, expected {count}")
    path = os.path.join(outdir, "antenna_strict.drc")
    with open(path, "w") as fh:
        fh.write(text)
    return path


def density(gds, top, outdir, threads):
    log = os.path.join(outdir, "density.log")
    report = os.path.join(outdir, "density.lyrdb")
    run_deck(os.path.join(DECKS, "density.drc"), gds, top, report, threads, log)
    layers = []
    with open(log) as fh:
        for line in fh:
            match = re.search(r": (\S+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]", line)
            if match:
                layers.append((match.group(1), float(match.group(2)), match.group(3)))
    expected = {"Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
    missing = expected - {name for name, _, _ in layers}
    if missing:
        fail(f"the density table in {log} lacks {', '.join(sorted(missing))}")
    rules = category_counts(report)
    lines = ["Density of the whole GDS (kit's density deck)", ""]
    for name, value, limits in layers:
        low = re.search(r"Min = ([\d.]+)%", limits)
        high = re.search(r"Max = ([\d.]+)%", limits)
        state = "within"
        if low and value < float(low.group(1)):
            state = "below the minimum"
        if high and value > float(high.group(1)):
            state = "above the maximum"
        lines.append(f"{name:10s} {value:6.2f}%  [{limits}]  {state}")
    lines += ["", "Markers by rule:"] + [f"{rule} {count}" for rule, count in sorted(rules.items())]
    return lines


def category_counts(report):
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"{report} is not a readable marker database: {error}")
    counts = {}
    for item in root.iter("item"):
        category = item.find("category")
        if category is None or category.text is None:
            fail(f"{report} has a marker without a rule")
        name = category.text.strip("'")
        counts[name] = counts.get(name, 0) + 1
    return counts


def antenna(gds, top, outdir, threads):
    deck = strict_deck(outdir)
    log = os.path.join(outdir, "antenna_strict.log")
    report = os.path.join(outdir, "antenna_strict.lyrdb")
    run_deck(deck, gds, top, report, threads, log)
    root = ET.parse(report).getroot()
    gates = {}
    for item in root.iter("item"):
        rule = item.find("category").text.strip("'")
        box = None
        sums = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                points = [float(x) for x in re.findall(r"-?\d+\.?\d*", text)]
                xs, ys = points[0::2], points[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            match = re.match(r"\[#(sum_m1_\w+)\] float: ([\d.eE+-]+)", text)
            if match:
                sums[match.group(1)] = float(match.group(2))
        if box is None:
            fail(f"a marker of {rule} in {report} has no shape")
        worst = max(sums.values()) if sums else None
        entry = gates.setdefault(box, {"rules": [], "worst": 0.0})
        entry["rules"].append(rule)
        if worst is not None:
            entry["worst"] = max(entry["worst"], worst)
    lines = ["Antenna ratios summed from Metal1 up, a diode over 0.16 um2 on the net as the only protection", ""]
    lines.append(f"gate shapes over the limit: {len(gates)}")
    for box, entry in sorted(gates.items(), key=lambda kv: -kv[1]["worst"]):
        rules = sorted(set(entry["rules"]))
        lines.append(f"gate at {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um: "
                     f"largest cumulative ratio {entry['worst']:.1f}, rules {' '.join(rules)}")
    counts = category_counts(report)
    lines += ["", "Markers by rule:"] + [f"{rule} {count}" for rule, count in sorted(counts.items())]
    return lines


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("density", "antenna"):
        fail(__doc__.strip().splitlines()[3])
    kind, gds, top, outdir, threads = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    os.makedirs(outdir, exist_ok=True)
    lines = density(gds, top, outdir, threads) if kind == "density" else antenna(gds, top, outdir, threads)
    lines = [f"GDS: {os.path.realpath(gds)}", ""] + lines
    with open(os.path.join(outdir, f"{kind}.txt"), "w") as fh:
        fh.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
