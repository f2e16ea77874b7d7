#!/usr/bin/env python3
# ============================================================================
# pair_registers.py
# Register names of one netlist in another's array form
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

INDEX = re.compile(r"^(?P<base>.+?)(?P<index>(\[\d+\])+)$")


def kept_registers(path):
    names = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise SystemExit(f"{path}: unreadable line: {line.strip()}")
            if fields[1] == "kept":
                names.append(fields[2].split("$")[0])
    if not names:
        raise SystemExit(f"{path}: no kept register")
    return names


def by_array(names):
    arrays = defaultdict(list)
    for name in names:
        match = INDEX.match(name)
        if match:
            indices = tuple(int(number) for number in re.findall(r"\d+", match.group("index")))
            arrays[match.group("base")].append((indices, name))
    return arrays


def main():
    parser = argparse.ArgumentParser(description="Rename the flat array registers of a netlist to the "
                                                 "element and bit names of a reference netlist, in order")
    parser.add_argument("--reference", required=True, help="register table of the reference synthesis")
    parser.add_argument("--registers", required=True, help="register table of the netlist to rename")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = set(kept_registers(args.reference))
    renamed = kept_registers(args.registers)
    reference_arrays = by_array(reference)
    renamed_arrays = by_array(renamed)

    # Arrays whose registers differ by name only: one index here, two there,
    # the same count, paired in ascending order of the flat and the 2-D index
    mapping = {}
    problems = []
    for base, entries in renamed_arrays.items():
        if all(name in reference for _, name in entries):
            continue
        targets = reference_arrays.get(base, [])
        flat = sorted(entries)
        if any(len(indices) != 1 for indices, _ in flat) or not targets:
            problems.append(f"{base}: no partner array in the reference")
            continue
        if len(targets) != len(flat):
            problems.append(f"{base}: {len(flat)} registers here, {len(targets)} in the reference")
            continue
        for (_, name), (_, target) in zip(flat, sorted(targets)):
            mapping[name] = target

    # A one-entry array of single bits is a plain register here
    for name in renamed:
        if name not in reference and name not in mapping and f"{name}[0]" in reference \
                and len(reference_arrays.get(name, [])) == 1:
            mapping[name] = f"{name}[0]"

    unpaired = [name for name in renamed if name not in reference and name not in mapping]
    if unpaired:
        problems.append(f"{len(unpaired)} registers with no name in the reference, such as {unpaired[:3]}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)

    # Escaped identifiers in the netlist: the register and its output net
    pattern = re.compile(r"\\([^\s]+?)(\$[^\s]*)? ")

    def rename(match):
        name = match.group(1)
        if name in mapping:
            return "\\" + mapping[name] + (match.group(2) or "") + " "
        return match.group(0)

    with open(args.netlist) as source, open(args.out, "w") as out:
        for line in source:
            out.write(pattern.sub(rename, line))

    arrays = sorted({INDEX.match(target).group("base") for target in mapping.values()})
    print(f"renamed {len(mapping)} registers of {len(arrays)} arrays, such as {arrays[:4]}")


if __name__ == "__main__":
    main()
