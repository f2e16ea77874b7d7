#!/usr/bin/env python3
# ============================================================================
# macro_timing.py
# Clock-to-output, setup and hold of the SRAM macros from Liberty
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PINS = ["A_DOUT", "A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]


def groups(text):
    """Top-level groups of a Liberty text as (head, body), nested ones kept in body."""
    depth = 0
    start = None
    head = None
    for match in re.finditer(r"([A-Za-z_]+\s*\([^)]*\))\s*\{|\{|\}", text):
        if match.group(0).endswith("{"):
            if depth == 0:
                head = match.group(1)
                start = match.end()
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if depth == 0:
                yield head, text[start:match.start()]
    if depth:
        raise ValueError("unbalanced braces")


def values(body):
    numbers = []
    for table in re.findall(r"values\s*\(([^;]*)\)\s*;", body):
        numbers += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.replace("\\", " "))]
    return numbers


def arcs(pin_body):
    """Timing arcs of a pin: (timing type, related pin, table name, numbers)."""
    found = []
    for head, body in groups(pin_body):
        if not head or not head.startswith("timing"):
            continue
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        related = re.search(r"related_pin\s*:\s*\"?(\w+)", body)
        for table_head, table_body in groups(body):
            name = table_head.split("(")[0].strip()
            if name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found.append((kind.group(1) if kind else "combinational",
                              related.group(1) if related else "", name, values(table_head + "{" + table_body + "}")))
    return found


def pin_bodies(text):
    """Bodies of every bus and single-bit pin group, by name. A bus holds its
    timing arcs at its own level, beside its bit groups."""
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*([A-Z_]+)\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if not brace:
                raise ValueError(f"pin {match.group(1)} is not closed")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def main():
    parser = argparse.ArgumentParser(description="SRAM macro timing from Liberty")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    print(f"{'macro':<34} {'pin':<7} {'arc':<12} {'min ns':>7} {'max ns':>7}")
    for lib in args.libs:
        text = Path(lib).read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
        if not cell:
            sys.exit(f"macro_timing: no cell in {lib}")
        table = {}
        for name, body in pin_bodies(text):
            if name not in PINS:
                continue
            for kind, related, table_name, numbers in arcs(body):
                if related != "A_CLK" or not numbers:
                    continue
                arc = {"rising_edge": "clock-out", "setup_rising": "setup", "hold_rising": "hold"}.get(kind)
                if not arc:
                    continue
                low, high = table.get((name, arc), (min(numbers), max(numbers)))
                table[(name, arc)] = (min(low, min(numbers)), max(high, max(numbers)))
        for pin in PINS:
            for arc in ("clock-out", "setup", "hold"):
                if (pin, arc) in table:
                    low, high = table[(pin, arc)]
                    print(f"{cell.group(1):<34} {pin:<7} {arc:<12} {low:7.3f} {high:7.3f}")
        if ("A_DOUT", "clock-out") not in table:
            sys.exit(f"macro_timing: no clock-to-output arc of A_DOUT in {lib}")


if __name__ == "__main__":
    main()
