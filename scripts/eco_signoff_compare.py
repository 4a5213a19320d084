#!/usr/bin/env python3
"""Eco stage's worst slack against sign-off's, by corner, mode, check and path group."""

import argparse
import glob
import os
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CHECKS = {"setup": "max", "hold": "min"}
GROUPS = ("port", "other")
HEADER = ["corner", "mode", "check", "group", "slack_ns", "startpoint", "endpoint"]


class CompareError(Exception):
    pass


def read_eco_table(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CompareError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CompareError(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
        corner, mode, check, group, slack, start, end = fields
        if corner not in CORNERS or mode not in MODES or check not in CHECKS or group not in GROUPS:
            raise CompareError(f"{path} line {number}: unknown corner, mode, check or group: {line}")
        try:
            value = float(slack)
        except ValueError:
            raise CompareError(f"{path} line {number}: slack {slack!r} is not a number") from None
        key = (corner, mode, check, group)
        if key in rows:
            raise CompareError(f"{path} line {number}: a second row for {' '.join(key)}")
        rows[key] = (value, start, end)
    for key in table_keys():
        if key not in rows:
            raise CompareError(f"{path} has no row for {' '.join(key)}")
    return rows


def table_keys():
    return [(corner, mode, check, group)
            for corner in CORNERS for mode in MODES for check in CHECKS for group in GROUPS]


# Sign-off's sta.tsv
# A slack line holds side, role, port flag, slack, endpoint and startpoint,
# one for each endpoint. The last line is "end", so a file cut short shows.
# Pin names carry the instance before a slash, so a name without one is a
# port.
def port_group(start, end):
    return "port" if "/" not in start or "/" not in end else "other"


def read_signoff_timing(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path} has no end line")
    worst = {}
    worst_line = {}
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise CompareError(f"{path} line {number}: slack line with {len(fields)} fields, expected 7")
            side, role, is_port, slack, end, start = fields[1:]
            if side not in ("max", "min") or is_port not in ("0", "1"):
                raise CompareError(f"{path} line {number}: unparsed slack line: {line}")
            try:
                value = float(slack)
            except ValueError:
                raise CompareError(f"{path} line {number}: slack {slack!r} is not a number") from None
            key = (side, port_group(start, end))
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, start, end, role)
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise CompareError(f"{path} line {number}: unparsed worst line: {line}")
            try:
                worst_line[fields[1]] = float(fields[2])
            except ValueError:
                raise CompareError(f"{path} line {number}: worst slack {fields[2]!r} is not a number") from None
    for side in ("max", "min"):
        if side not in worst_line:
            raise CompareError(f"{path} has no worst {side} line")
        found = [worst[(side, group)][0] for group in GROUPS if (side, group) in worst]
        if not found:
            raise CompareError(f"{path} has no {side} slack line")
        if abs(min(found) - worst_line[side]) > 1e-6:
            raise CompareError(f"{path}: worst {side} slack {worst_line[side]} is not that of its slack lines ({min(found)})")
        for group in GROUPS:
            if (side, group) not in worst:
                raise CompareError(f"{path} has no {side} slack line in the {group} group")
    return worst


def timing_path(signoff, mode, corner):
    folders = glob.glob(os.path.join(signoff, "timing", mode, f"{corner}_*"))
    if len(folders) != 1:
        raise CompareError(f"no single timing folder of {mode} at {corner} under {signoff}/timing "
                           f"({len(folders)} found)")
    return os.path.join(folders[0], "sta.tsv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco_table", help="the eco stage's reports/eco_timing.tsv")
    parser.add_argument("signoff", help="sign-off's output folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--report-ps", type=float, default=5.0, help="differences listed above this")
    parser.add_argument("--other-limit-ps", type=float, default=1.0,
                        help="largest difference allowed in the group of paths without a port")
    args = parser.parse_args()

    try:
        eco = read_eco_table(args.eco_table)
        signoff = {}
        for mode in MODES:
            for corner in CORNERS:
                signoff[mode, corner] = read_signoff_timing(timing_path(args.signoff, mode, corner))
    except CompareError as error:
        print(f"ECO SIGNOFF COMPARE FAIL {error}")
        return 1

    print(f"{'corner':6} {'mode':5} {'check':5} {'group':5} {'eco ns':>9} {'sign-off ns':>11} {'diff ps':>8}")
    listed = []
    failed = []
    for key in table_keys():
        corner, mode, check, group = key
        eco_slack, eco_start, eco_end = eco[key]
        signoff_slack, signoff_start, signoff_end, role = signoff[mode, corner][CHECKS[check], group]
        difference = round((eco_slack - signoff_slack) * 1000.0, 1) + 0.0
        mark = ""
        if abs(difference) > args.report_ps:
            mark = " *"
            listed.append((key, eco_start, eco_end, signoff_start, signoff_end, role, difference))
        if group == "other" and abs(difference) > args.other_limit_ps:
            failed.append((key, difference))
        print(f"{corner:6} {mode:5} {check:5} {group:5} {eco_slack:+9.4f} {signoff_slack:+11.4f} {difference:+8.1f}{mark}")

    if listed:
        print(f"\nDifferences over {args.report_ps:g} ps (*), worst path at the eco stage and at sign-off:")
        for key, eco_start, eco_end, signoff_start, signoff_end, role, difference in listed:
            print(f"  {' '.join(key)}: {difference:+.1f} ps")
            print(f"    eco      {eco_start} to {eco_end}")
            print(f"    sign-off {signoff_start} to {signoff_end} ({role})")
    for key, difference in failed:
        print(f"ECO SIGNOFF COMPARE FAIL {' '.join(key)}: {difference:+.1f} ps, over {args.other_limit_ps:g} ps "
              "on paths without a port")
    if failed:
        return 1
    print(f"\nPaths without a port agree within {args.other_limit_ps:g} ps at every corner and mode.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
