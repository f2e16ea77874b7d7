#!/usr/bin/env python3
# ============================================================================
# spare_report.py
# Spare-cell clusters by region, reach and use
# ============================================================================

import argparse
import collections
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
CLOCK_AND_SCAN = {"CLK", "SCD", "SCE"}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    """Components with place and orientation, and the pins of every net."""
    units = 1000.0
    core = None
    components = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                core = [v / units for v in numbers[:4]]
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            raise SystemExit(f"unparsed DEF statement: {text[:80]}")
        if section == "components":
            words = text.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place is None:
                raise SystemExit(f"unplaced component: {words[1]}")
            components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units,
                                    place.group(3))
        else:
            name = text.split()[1]
            head = text.split(" + ")[0]
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return core, components, nets


def regions(components, sizes, halo):
    """Macro boxes, the east edge of the macro rows, and the bands between them."""
    boxes = []
    for name, (master, x, y, orientation) in components.items():
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    if not boxes:
        raise SystemExit("no macro in the DEF")
    east = max(box[2] for box in boxes)
    spans = sorted((box[1], box[3]) for box in boxes)
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    bands = []
    for (low0, high0), (low1, high1) in zip(merged, merged[1:]):
        if low1 - high0 >= 100:
            bands.append((high0, low1))
    return boxes, east, bands


def region_of(x, y, east, bands):
    if x >= east:
        return "east column"
    for index, (low, high) in enumerate(bands):
        if low <= y <= high:
            return f"band {'ABCDEFGH'[index]}"
    return "beside macros"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    core, components, nets = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    boxes, east, bands = regions(components, sizes, args.halo)

    # Spares and their clusters
    spares = {}
    for name, (master, x, y, _) in components.items():
        match = SPARE_NAME.match(name.replace("\\", ""))
        if match:
            spares[name] = (int(match.group(1)), master, x, y)
    if not spares:
        raise SystemExit("no spare cell in the DEF")

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    tie_nets = {net for net in nets if re.match(r"^spare_\d+_tie(lo|hi)_\d+_net$", net)}

    # A spare is used once one of its data inputs leaves the cluster's ties
    used = {}
    for name, (cluster, master, _, _) in spares.items():
        if "tie" in master:
            continue
        inputs = [(pin, net) for (inst, pin), net in pin_net.items() if inst == name]
        used[name] = any(pin not in CLOCK_AND_SCAN and net not in tie_nets
                         for pin, net in inputs if pin not in ("Q", "X", "Y"))

    centres = collections.defaultdict(list)
    for name, (cluster, master, x, y) in spares.items():
        centres[cluster].append((x, y))
    sites = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
             for cluster, points in centres.items()}

    # Reach: the Manhattan distance from each free point of the core to the
    # nearest cluster, by region
    reach = collections.defaultdict(float)
    x0, y0, x1, y1 = core
    y = y0 + args.step / 2
    while y < y1:
        x = x0 + args.step / 2
        while x < x1:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                region = region_of(x, y, east, bands)
                distance = min(abs(x - sx) + abs(y - sy) for sx, sy in sites.values())
                reach[region] = max(reach[region], distance)
            x += args.step
        y += args.step

    by_region = collections.defaultdict(lambda: collections.Counter())
    left = collections.defaultdict(lambda: collections.Counter())
    cluster_region = {cluster: region_of(x, y, east, bands) for cluster, (x, y) in sites.items()}
    for name, (cluster, master, _, _) in spares.items():
        if "tie" in master:
            continue
        region = cluster_region[cluster]
        by_region[region][master] += 1
        if not used[name]:
            left[region][master] += 1

    with open(args.report, "w") as out:
        out.write(f"clusters {len(sites)}\n")
        out.write(f"spare cells {len(spares)} (ties included)\n")
        out.write(f"used {sum(used.values())}\n\n")
        out.write(f"{'region':<16}{'clusters':>9}{'reach um':>10}\n")
        for region in sorted(reach):
            count = sum(1 for r in cluster_region.values() if r == region)
            out.write(f"{region:<16}{count:>9}{reach[region]:>10.0f}\n")
        out.write("\nleft, by kind and region\n")
        masters = sorted({m for counter in by_region.values() for m in counter})
        out.write(f"{'kind':<20}" + "".join(f"{r:>15}" for r in sorted(by_region)) + "\n")
        for master in masters:
            out.write(f"{master:<20}" + "".join(f"{left[r][master]:>7}/{by_region[r][master]:<7}"
                                                 for r in sorted(by_region)) + "\n")
        out.write("\nused\n")
        for name in sorted(n for n, u in used.items() if u):
            out.write(f"{name} {spares[name][1]} cluster {spares[name][0]}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    sys.exit(main())
