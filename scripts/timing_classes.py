#!/usr/bin/env python3
# ============================================================================
# timing_classes.py
# Setup endpoints near failing, sorted into classes of path
# ============================================================================

import argparse
import csv
import re
import sys

# First match wins
CLASSES = [
    ("reset and crossing bounds", lambda row: row["kind"] == "max_delay"),
    ("AXI and pixel ports", lambda row: row["start_master"] == "port" or row["kind"] == "output"),
    ("SRAM read into registers", lambda row: row["start_master"].startswith("RM_")),
    ("SRAM address setup", lambda row: row["end_master"].startswith("RM_") and "/A_ADDR" in row["endpoint"]),
    ("SRAM data setup", lambda row: row["end_master"].startswith("RM_")
        and re.search(r"/A_(DIN|BM)", row["endpoint"])),
    ("SRAM enable setup", lambda row: row["end_master"].startswith("RM_")),
    ("clock-gate enables", lambda row: "lgcp" in row["end_master"]),
    ("lane accumulates", lambda row: ".g_lane" in row["endpoint"]),
    ("ridge datapath", lambda row: row["endpoint"].startswith("u_ridge.")),
    ("long wires (0.25 ns or more)", lambda row: float(row["wire_ns"]) >= 0.25),
    ("other register paths", lambda row: True),
]

FIELDS = ["endpoint", "end_master", "startpoint", "start_master", "kind", "slack", "arrival",
          "cell_ns", "wire_ns", "launch_latency", "capture_latency", "skew", "stages", "clock_to_output"]


def read_rows(path):
    with open(path, newline="") as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != FIELDS:
            sys.exit(f"timing_classes: {path} has the columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        sys.exit(f"timing_classes: {path} has no endpoint")
    for number, row in enumerate(rows, 2):
        for name in FIELDS[5:]:
            try:
                float(row[name])
            except ValueError:
                sys.exit(f"timing_classes: {path}:{number}: {name} is \"{row[name]}\"")
    return rows


def classify(row):
    for name, test in CLASSES:
        if test(row):
            return name
    raise AssertionError


def table(rows, bound):
    lines = []
    header = ["Class", "Within", "Failing", "WNS", "TNS", "Cell", "Wire", "Skew", "Stages"]
    body = []
    for name, _ in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            body.append([name, "0", "0", "--", "--", "--", "--", "--", "--"])
            continue
        failing = [row for row in members if float(row["slack"]) < 0]
        count = len(members)
        body.append([
            name, str(count), str(len(failing)),
            f"{min(float(row['slack']) for row in members):+.3f}",
            f"{sum(float(row['slack']) for row in failing):.3f}",
            f"{sum(float(row['cell_ns']) for row in members) / count:.2f}",
            f"{sum(float(row['wire_ns']) for row in members) / count:.3f}",
            f"{sum(float(row['skew']) for row in members) / count:+.2f}",
            f"{sum(int(row['stages']) for row in members) / count:.0f}",
        ])
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for line in body:
        lines.append("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints by class of path")
    parser.add_argument("tsv", help="endpoints written by scripts/timing_classes.tcl")
    parser.add_argument("--bound", type=float, required=True, help="slack bound of the endpoints, ns")
    parser.add_argument("--worst", type=int, default=10, help="worst endpoints listed")
    args = parser.parse_args()

    rows = read_rows(args.tsv)
    if max(float(row["slack"]) for row in rows) > args.bound:
        sys.exit(f"timing_classes: an endpoint lies beyond the bound of {args.bound} ns")
    for row in rows:
        row["class"] = classify(row)

    for line in table(rows, args.bound):
        print(line)
    print()
    rows.sort(key=lambda row: float(row["slack"]))
    for row in rows[:args.worst]:
        print(f"{float(row['slack']):+.3f}  {row['class']:<26}  {row['startpoint']} -> {row['endpoint']}  "
              f"cell {float(row['cell_ns']):.2f}  wire {float(row['wire_ns']):.3f}  skew {float(row['skew']):+.2f}")


if __name__ == "__main__":
    main()
