#!/usr/bin/env python3
"""Estimated power on the bench workload against the power goal."""
import sys

path, limit = sys.argv[1], float(sys.argv[2])
columns = ["unit", "clock_tree_mw", "clock_gates_mw", "flops_mw", "memories_mw", "buffers_mw",
           "combinational_mw", "leakage_mw", "total_mw"]
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit(f"CHECK POWER FAIL {error}")
if not lines or lines[0].split("\t") != columns:
    sys.exit(f"CHECK POWER FAIL {path}: the header is not {' '.join(columns)}")

total = 0.0
memories = 0.0
stated = None
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(columns):
        sys.exit(f"CHECK POWER FAIL {path} line {number}: {len(fields)} fields, expected {len(columns)}")
    try:
        values = [float(field) for field in fields[1:]]
    except ValueError:
        sys.exit(f"CHECK POWER FAIL {path} line {number}: a power figure is not a number")
    if abs(sum(values[:-1]) - values[-1]) > 0.001:
        sys.exit(f"CHECK POWER FAIL {path} line {number}: the groups do not add up to the total")
    if fields[0] == "total":
        stated = values
        continue
    total += values[-1]
    memories += values[3]
if stated is None:
    sys.exit(f"CHECK POWER FAIL {path}: no total line")
if abs(stated[-1] - total) > 0.01 or abs(stated[3] - memories) > 0.01:
    sys.exit(f"CHECK POWER FAIL {path}: the units add up to {total:.3f} mW, the total line says {stated[-1]:.3f}")

verdict = "PASS" if total <= limit else "FAIL"
print(f"CHECK POWER {verdict} {total:.2f} mW on the workload, memories {memories:.2f} mW by counted accesses, "
      f"goal {limit:.1f} mW")
sys.exit(0 if verdict == "PASS" else 1)
