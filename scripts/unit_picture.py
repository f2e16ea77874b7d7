#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Units of a placed block in colour, and where they lie
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

UNIT_COLOURS = {
    "u_pix_in":     0xe377c2,
    "u_ridge":      0xd62728,
    "u_bgest":      0x2ca02c,
    "u_devtrk":     0x1f77b4,
    "u_blend":      0xff7f0e,
    "u_axi_master": 0x9467bd,
    "u_regs":       0x8c564b,
}
TOP_LEVEL        = "top level"
TOP_COLOUR       = 0x7f7f7f
MACRO_COLOUR     = 0x202020
BACKGROUND       = 0xffffff

BUFFER_CELLS     = re.compile(r"sg13g2_(buf|dlygate)")
TIE_CELLS        = re.compile(r"sg13g2_tie(hi|lo)")
VOTE_MAX_PINS    = 32       # wider nets say nothing about where a cell belongs
MIN_BAND_HEIGHT  = 50.0     # a gap between macro rows narrower than this is no band
SUB_BLOCK_CELLS  = 40       # smaller sub-blocks are left out of their table
TILE             = 30.0     # side of a congestion tile, in um
HOT_TILES        = 10
MACRO_LAYERS     = {"Metal1", "Metal2", "Metal3", "Metal4"}
SIGNAL_LAYERS    = re.compile(r"Metal[1-5]$")

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size and class of every master, pin centres of blocks, routing layers."""
    masters = {}
    layers = {}
    master = None
    pin = None
    layer = None
    pin_boxes = []
    for path in paths:
        with open(path) as lef:
            properties = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS" or properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None:
                    if keyword == "MACRO":
                        master = {"name": words[1], "size": (0.0, 0.0), "block": False, "pins": {}, "outputs": set()}
                    elif keyword in ("VIA", "VIARULE", "SITE"):
                        layer = None
                    elif keyword == "LAYER" and len(words) == 2:
                        layer = {"name": words[1], "direction": None, "pitch": None, "routing": False}
                        layers[words[1]] = layer
                    elif layer is not None and keyword == "TYPE":
                        layer["routing"] = words[1] == "ROUTING"
                    elif layer is not None and keyword == "DIRECTION":
                        layer["direction"] = words[1]
                    elif layer is not None and keyword == "PITCH":
                        layer["pitch"] = float(words[1])
                    elif keyword == "END" and layer is not None and len(words) > 1 and words[1] == layer["name"]:
                        layer = None
                    continue
                if keyword == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif keyword == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    pin_boxes = []
                elif keyword == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif keyword == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    pin_boxes = None
                elif keyword == "RECT" and pin is not None and pin_boxes is not None:
                    pin_boxes.append([float(value) for value in words[1:5]])
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        if pin_boxes:
                            box = pin_boxes[0]
                            master["pins"][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                        pin = None
                    elif words[1] == master["name"]:
                        masters[master["name"]] = master
                        master = None
    routing = {name: layer for name, layer in layers.items() if layer["routing"] and layer["pitch"]}
    return masters, routing


def statements(lines):
    """DEF statements of one section, each as a list of words."""
    words = []
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "END" and not words:
            return
        words.extend(parts)
        if parts[-1] == ";":
            yield words
            words = []


def route_lengths(words, units):
    """Routed length by layer, and the straight segments, of one DEF net."""
    lengths = Counter()
    segments = []
    index = 0
    count = len(words)
    while index < count:
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        last = None
        while index < count and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    length = abs(x - last[0]) + abs(y - last[1])
                    if length > 0:
                        lengths[layer] += length
                        segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
                index += 3
                while words[index] != ")":
                    index += 1
            elif word in ("RECT", "VIRTUAL"):
                # A patch adds no length, and a virtual point starts a new path
                close = words.index(")", index)
                if word == "VIRTUAL":
                    last = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                index = close
            index += 1
    return lengths, segments


def read_def(path):
    """Die, components, pins and nets of a DEF, with routed lengths if any."""
    design = {"components": {}, "pins": {}, "nets": {}, "routed": False}
    units = 1000.0
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                for words in statements(def_file):
                    if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                        at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
                        design["components"][words[1]] = (
                            words[2], float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
            elif words[0] == "PINS":
                for words in statements(def_file):
                    net = words[words.index("NET") + 1] if "NET" in words else None
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                    if "PLACED" in words or "FIXED" in words:
                        at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
                        design["pins"][words[1]] = (net, float(words[at + 2]) / units, float(words[at + 3]) / units,
                                                    direction)
            elif words[0] == "NETS":
                for words in statements(def_file):
                    name = words[1]
                    pins = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pins.append((words[index + 1], words[index + 2]))
                        index += 4
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    lengths, segments = route_lengths(words[index:], units)
                    if lengths:
                        design["routed"] = True
                    design["nets"][name] = {"pins": pins, "use": use, "length": lengths, "segments": segments}
    return design


def read_spef(path):
    """Total capacitance of each net in a SPEF file, in pF."""
    names = {}
    capacitance = {}
    scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                for line in spef:
                    words = line.split()
                    if not words:
                        continue
                    if not words[0].startswith("*") or words[0][1:2].isalpha():
                        break
                    names[words[0]] = words[1]
            if line.startswith("*D_NET"):
                words = line.split()
                capacitance[plain(names.get(words[1], words[1]))] = float(words[2]) * scale
    return capacitance


def read_activity(path):
    """Transitions per second of each pin, from a file of Tcl array settings."""
    rates = {}
    pattern = re.compile(r'set\s+"::\w+::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line)
            if match:
                rates[plain(match.group(1))] = float(match.group(2))
    return rates


def plain(name):
    return name.replace("\\", "")

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------


def oriented(point, size, orient):
    x, y = point
    width, height = size
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise ValueError(f"orientation {orient} is not handled")


def floorplan(design, masters, halo):
    """Macro rows, the bands between them, and the east column."""
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if masters[master]["block"]:
            width, height = masters[master]["size"]
            pins_y = [oriented(point, (width, height), orient)[1] for point in masters[master]["pins"].values()]
            facing = "north" if sum(pins_y) / len(pins_y) > height / 2 else "south"
            macros[name] = {"box": (x, y, x + width, y + height), "facing": facing}
    if not macros:
        sys.exit("no macro in the DEF")

    rows = sorted({(round(m["box"][1], 2), round(m["box"][3], 2)) for m in macros.values()})
    bands = []
    for lower, upper in zip(rows, rows[1:]):
        if upper[0] - lower[1] >= MIN_BAND_HEIGHT:
            bands.append((lower[1], upper[0]))
    if not bands:
        sys.exit("no band between the macro rows")
    band_names = {band: chr(ord("A") + index) for index, band in enumerate(bands)}

    for macro in macros.values():
        edge = round(macro["box"][3], 2) if macro["facing"] == "north" else round(macro["box"][1], 2)
        faced = [band for band in bands if (band[0] if macro["facing"] == "north" else band[1]) == edge]
        macro["band"] = band_names[faced[0]] if faced else None

    column_x = max(m["box"][2] for m in macros.values()) + 2 * halo
    return {"macros": macros, "bands": {band_names[b]: b for b in bands}, "column_x": column_x}


def region(plan, x, y):
    if x >= plan["column_x"]:
        return "east column"
    for name, (low, high) in plan["bands"].items():
        if low <= y < high:
            return name
    return "beside rows"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------


def attribute(design, masters, unit_names):
    """Unit and sub-block of every cell; unnamed cells follow their neighbours."""
    unit = {}
    block = {}
    cells = [name for name, component in design["components"].items() if not masters[component[0]]["block"]]
    for name in cells:
        parts = name.split(".")
        if parts[0] in unit_names:
            unit[name] = parts[0]
            if len(parts) > 2 and parts[1].startswith("u_"):
                block[name] = parts[0] + "." + parts[1]

    neighbours = defaultdict(list)
    for net in design["nets"].values():
        if net["use"] != "SIGNAL" or len(net["pins"]) > VOTE_MAX_PINS:
            continue
        members = [instance for instance, _ in net["pins"] if instance != "PIN"]
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)

    # Buffers added by repair carry no unit in their names, nor does most of
    # the logic inside a unit carry its sub-block, so both are settled by vote
    for labels, candidates in ((unit, cells), (block, [name for name in cells if name in unit])):
        for _ in range(50):
            changed = {}
            for name in candidates:
                if name in labels:
                    continue
                votes = Counter(labels[other] for other in neighbours[name]
                                if other in labels and (labels is unit or unit.get(other) == unit[name]))
                if votes:
                    changed[name] = votes.most_common(1)[0][0]
            if not changed:
                break
            labels.update(changed)

    for name in cells:
        unit.setdefault(name, TOP_LEVEL)
    return unit, block


def pin_point(design, masters, instance, pin):
    if instance == "PIN":
        _, x, y, _ = design["pins"][pin]
        return x, y
    master, x, y, orient = design["components"][instance]
    size = masters[master]["size"]
    if masters[master]["block"] and pin in masters[master]["pins"]:
        dx, dy = oriented(masters[master]["pins"][pin], size, orient)
    else:
        dx, dy = size[0] / 2, size[1] / 2
    return x + dx, y + dy


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def unit_table(design, masters, plan, unit, out):
    regions = [name for name in plan["bands"]] + ["beside rows", "east column"]
    print("Cells by unit and region (share of the unit's cells), centroid and spread in um", file=out)
    header = f"{'unit':<14}{'cells':>8}" + "".join(f"{name:>13}" for name in regions)
    header += f"{'centroid x':>12}{'y':>8}{'spread x':>10}{'y':>8}"
    print(header, file=out)
    places = defaultdict(list)
    for name, label in unit.items():
        master, x, y, _ = design["components"][name]
        width, height = masters[master]["size"]
        places[label].append((x + width / 2, y + height / 2))
    order = list(UNIT_COLOURS) + [TOP_LEVEL]
    for label in order:
        points = places.get(label, [])
        if not points:
            continue
        counts = Counter(region(plan, x, y) for x, y in points)
        mean_x = sum(p[0] for p in points) / len(points)
        mean_y = sum(p[1] for p in points) / len(points)
        spread_x = math.sqrt(sum((p[0] - mean_x) ** 2 for p in points) / len(points))
        spread_y = math.sqrt(sum((p[1] - mean_y) ** 2 for p in points) / len(points))
        line = f"{label:<14}{len(points):>8}"
        line += "".join(f"{100.0 * counts[name] / len(points):>12.1f}%" for name in regions)
        line += f"{mean_x:>12.0f}{mean_y:>8.0f}{spread_x:>10.0f}{spread_y:>8.0f}"
        print(line, file=out)
    print(file=out)
    return places


def home_bands(plan, unit_name):
    return sorted({macro["band"] for name, macro in plan["macros"].items()
                   if name.split(".")[0] == unit_name and macro["band"]})


def block_table(design, masters, plan, unit, block, out):
    print("Sub-blocks of the units with macros: share of cells in the bands their macros face", file=out)
    print(f"{'sub-block':<28}{'cells':>8}{'home':>8}{'in home':>10}{'other band':>12}{'beside':>9}{'east':>9}",
          file=out)
    members = defaultdict(list)
    for name, label in block.items():
        members[label].append(name)
    for unit_name in UNIT_COLOURS:
        homes = home_bands(plan, unit_name)
        if not homes:
            continue
        unit_cells = [name for name, label in unit.items() if label == unit_name]
        groups = [(unit_name + " (all)", unit_cells)]
        groups += [(label, members[label]) for label in sorted(members)
                   if label.split(".")[0] == unit_name and len(members[label]) >= SUB_BLOCK_CELLS]
        for label, names in groups:
            counts = Counter()
            for name in names:
                master, x, y, _ = design["components"][name]
                width, height = masters[master]["size"]
                place = region(plan, x + width / 2, y + height / 2)
                if place in homes:
                    counts["home"] += 1
                elif place in plan["bands"]:
                    counts["other"] += 1
                else:
                    counts[place] += 1
            total = max(len(names), 1)
            print(f"{label:<28}{len(names):>8}{''.join(homes):>8}"
                  f"{100.0 * counts['home'] / total:>9.1f}%{100.0 * counts['other'] / total:>11.1f}%"
                  f"{100.0 * counts['beside rows'] / total:>8.1f}%{100.0 * counts['east column'] / total:>8.1f}%",
                  file=out)
    print(file=out)


def macro_connections(design, masters, plan, unit):
    """Path from each signal pin of a macro through buffers and delay cells to its logic."""
    nets_of = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            nets_of[instance].append((net_name, pin))

    def master_of(instance):
        return masters[design["components"][instance][0]]

    def is_driver(instance, pin):
        if instance == "PIN":
            return design["pins"][pin][3] == "INPUT"
        return pin in master_of(instance)["outputs"]

    def step(net_name, origin, length, nets, ends, forward):
        nets.add(net_name)
        start = pin_point(design, masters, *origin)
        for instance, pin in design["nets"][net_name]["pins"]:
            if (instance, pin) == origin or forward == is_driver(instance, pin):
                continue
            if instance != "PIN" and master_of(instance)["block"]:
                continue
            point = pin_point(design, masters, instance, pin)
            hop = length + abs(point[0] - start[0]) + abs(point[1] - start[1])
            master_name = design["components"][instance][0] if instance != "PIN" else ""
            if BUFFER_CELLS.match(master_name):
                for other, other_pin in nets_of[instance]:
                    if other != net_name and design["nets"][other]["use"] == "SIGNAL" \
                            and is_driver(instance, other_pin) == forward:
                        step(other, (instance, other_pin), hop, nets, ends, forward)
            else:
                ends.append((instance, pin, hop))

    connections = []
    for macro_name, macro in plan["macros"].items():
        for net_name, pin in nets_of[macro_name]:
            net = design["nets"][net_name]
            # Clock, resets and scan enable reach every macro and say nothing of placement
            if net["use"] != "SIGNAL" or len(net["pins"]) > VOTE_MAX_PINS:
                continue
            nets = set()
            ends = []
            step(net_name, (macro_name, pin), 0.0, nets, ends, is_driver(macro_name, pin))
            if not ends or all(instance != "PIN" and TIE_CELLS.match(design["components"][instance][0])
                               for instance, _, _ in ends):
                continue
            places = {region(plan, *pin_point(design, masters, instance, end_pin)) for instance, end_pin, _ in ends}
            owners = {unit.get(instance, TOP_LEVEL) for instance, _, _ in ends}
            if "east column" in places:
                reach = "east column"
            elif places <= {macro["band"]}:
                reach = "own band"
            else:
                reach = "elsewhere"
            connections.append({"macro": macro_name, "pin": pin, "nets": nets, "reach": reach,
                                "length": max(length for _, _, length in ends),
                                "foreign": owners != {macro_name.split(".")[0]}})
    return connections


def crossing_table(design, masters, plan, unit, out):
    """Signal nets whose cells lie in more than one region, and the units on them."""
    kinds = defaultdict(Counter)
    owners = defaultdict(Counter)
    total = 0.0
    for net in design["nets"].values():
        if net["use"] != "SIGNAL" or len(net["pins"]) < 2 or len(net["pins"]) > VOTE_MAX_PINS:
            continue
        places = set()
        points = []
        for instance, pin in net["pins"]:
            points.append(pin_point(design, masters, instance, pin))
            if instance == "PIN":
                continue
            macro = plan["macros"].get(instance)
            places.add(macro["band"] if macro else region(plan, *points[-1]))
        length = hpwl(points)
        total += length
        if len(places) < 2:
            continue
        kind = " + ".join(sorted(places))
        kinds[kind]["nets"] += 1
        kinds[kind]["HPWL"] += length
        owners[kind].update(unit.get(instance, plan["macros"].get(instance) and instance.split(".")[0])
                            for instance, _ in net["pins"] if instance != "PIN")
    print("Nets between regions, by HPWL (nets of up to "
          f"{VOTE_MAX_PINS} pins; a macro counts in the band it faces)", file=out)
    print(f"{'regions':<32}{'nets':>7}{'HPWL um':>11}{'share':>8}  units on them", file=out)
    for kind, counts in sorted(kinds.items(), key=lambda item: -item[1]["HPWL"])[:12]:
        pins = sum(owners[kind].values())
        main = ", ".join(f"{name} {100.0 * number / pins:.0f}%" for name, number in owners[kind].most_common(3))
        print(f"{kind:<32}{counts['nets']:>7}{counts['HPWL']:>11.0f}{100.0 * counts['HPWL'] / total:>7.1f}%  {main}",
              file=out)
    print(file=out)


def wire_figures(design, masters, plan, connections, capacitance, activity, voltage, out):
    lengths = {}
    for name, net in design["nets"].items():
        if net["use"] not in ("SIGNAL", "CLOCK") or len(net["pins"]) < 2:
            continue
        points = [pin_point(design, masters, instance, pin) for instance, pin in net["pins"]]
        lengths[name] = (hpwl(points), sum(net["length"].values()))
    signal = [name for name, net in design["nets"].items() if name in lengths and net["use"] == "SIGNAL"]
    total_hpwl = sum(lengths[name][0] for name in signal)
    total_routed = sum(lengths[name][1] for name in lengths)
    total_cap = sum(capacitance.get(plain(name), 0.0) for name in lengths) if capacitance else 0.0

    def power(name):
        driver = [f"{instance}.{pin}" for instance, pin in design["nets"][name]["pins"]
                  if instance != "PIN" and pin in masters[design["components"][instance][0]]["outputs"]
                  and plain(f"{instance}.{pin}") in activity]
        if not driver:
            return None
        return 0.5 * capacitance.get(plain(name), 0.0) * 1e-12 * voltage ** 2 * activity[plain(driver[0])]

    print("Macro connections of each unit, by where their logic ends lie (path through buffers, um)", file=out)
    header = f"{'unit':<14}{'reach':<13}{'pins':>7}{'foreign':>9}{'mean path':>11}{'longest':>9}{'nets':>7}" \
             f"{'HPWL um':>11}"
    if design["routed"]:
        header += f"{'routed um':>11}"
    if capacitance:
        header += f"{'wire pF':>10}"
    if capacitance and activity:
        header += f"{'power uW':>10}"
    print(header, file=out)
    summary = defaultdict(Counter)
    for unit_name in UNIT_COLOURS:
        for reach in ("own band", "elsewhere", "east column"):
            chosen = [c for c in connections if c["macro"].split(".")[0] == unit_name and c["reach"] == reach]
            if not chosen:
                continue
            nets = set().union(*(c["nets"] for c in chosen))
            row = Counter()
            row["HPWL"] = sum(lengths[name][0] for name in nets if name in lengths)
            row["routed"] = sum(lengths[name][1] for name in nets if name in lengths)
            if capacitance:
                row["cap"] = sum(capacitance.get(plain(name), 0.0) for name in nets)
            if capacitance and activity:
                row["power"] = sum(power(name) or 0.0 for name in nets)
            paths = [c["length"] for c in chosen]
            line = f"{unit_name:<14}{reach:<13}{len(chosen):>7}{sum(c['foreign'] for c in chosen):>9}" \
                   f"{sum(paths) / len(paths):>11.0f}{max(paths):>9.0f}{len(nets):>7}{row['HPWL']:>11.0f}"
            if design["routed"]:
                line += f"{row['routed']:>11.0f}"
            if capacitance:
                line += f"{row['cap']:>10.2f}"
            if capacitance and activity:
                line += f"{1e6 * row['power']:>10.1f}"
            print(line, file=out)
            summary[reach].update(row)
    print("  foreign: pins whose logic ends include cells of another unit", file=out)
    print(file=out)

    # A net shared by pins of two reaches counts in both
    every = sum((summary[reach] for reach in summary), Counter())
    outside = summary["elsewhere"] + summary["east column"]
    print("Totals over all nets, and the shares of all macro connections and of those whose logic lies "
          "outside the band", file=out)
    print(f"  HPWL          {total_hpwl:>12.0f} um  {100.0 * every['HPWL'] / total_hpwl:5.1f}%  "
          f"{100.0 * outside['HPWL'] / total_hpwl:5.1f}%", file=out)
    if design["routed"]:
        print(f"  routed length {total_routed:>12.0f} um  {100.0 * every['routed'] / total_routed:5.1f}%  "
              f"{100.0 * outside['routed'] / total_routed:5.1f}%", file=out)
    if capacitance:
        print(f"  wire cap      {total_cap:>12.1f} pF  {100.0 * every['cap'] / total_cap:5.1f}%  "
              f"{100.0 * outside['cap'] / total_cap:5.1f}%", file=out)
    if capacitance and activity:
        values = [power(name) for name in lengths]
        total_power = sum(value for value in values if value is not None)
        print(f"  wire power    {1e6 * total_power:>12.1f} uW  {100.0 * every['power'] / total_power:5.1f}%  "
              f"{100.0 * outside['power'] / total_power:5.1f}%  (estimate at {voltage} V; "
              f"{values.count(None)} of {len(values)} nets have no driver activity and count as none)", file=out)
    elif not capacitance:
        print("  no SPEF given: capacitance and power not estimated", file=out)
    else:
        print("  no activity given: power not estimated", file=out)
    print(file=out)


def congestion(design, masters, plan, layers, out):
    """Routed wire over free track length, by region and by tile."""
    x0, y0, x1, y1 = design["die"]
    columns = int(math.ceil((x1 - x0) / TILE))
    rows = int(math.ceil((y1 - y0) / TILE))
    used = defaultdict(float)
    for net in design["nets"].values():
        for layer, ax, ay, bx, by in net["segments"]:
            if layer not in layers:
                continue
            if ay == by:
                low, high = sorted((ax, bx))
                row = min(int((ay - y0) / TILE), rows - 1)
                for column in range(int((low - x0) / TILE), min(int((high - x0) / TILE), columns - 1) + 1):
                    left = x0 + column * TILE
                    used[(layer, column, row)] += max(0.0, min(high, left + TILE) - max(low, left))
            else:
                low, high = sorted((ay, by))
                column = min(int((ax - x0) / TILE), columns - 1)
                for row in range(int((low - y0) / TILE), min(int((high - y0) / TILE), rows - 1) + 1):
                    bottom = y0 + row * TILE
                    used[(layer, column, row)] += max(0.0, min(high, bottom + TILE) - max(low, bottom))

    # Track length of a tile less what the macros cover on their own layers
    covered = defaultdict(float)
    for macro in plan["macros"].values():
        bx0, by0, bx1, by1 = macro["box"]
        for column in range(int((bx0 - x0) / TILE), min(int((bx1 - x0) / TILE), columns - 1) + 1):
            for row in range(int((by0 - y0) / TILE), min(int((by1 - y0) / TILE), rows - 1) + 1):
                left, bottom = x0 + column * TILE, y0 + row * TILE
                width = max(0.0, min(bx1, left + TILE) - max(bx0, left))
                height = max(0.0, min(by1, bottom + TILE) - max(by0, bottom))
                covered[(column, row)] += width * height / TILE / TILE

    by_region = defaultdict(Counter)
    tiles = []
    for column in range(columns):
        for row in range(rows):
            centre_x, centre_y = x0 + (column + 0.5) * TILE, y0 + (row + 0.5) * TILE
            place = "over macros" if covered[(column, row)] > 0.5 else region(plan, centre_x, centre_y)
            fullest = (0.0, "")
            for layer, info in layers.items():
                free = TILE * TILE / info["pitch"]
                if layer in MACRO_LAYERS:
                    free *= max(0.0, 1.0 - covered[(column, row)])
                wire = used[(layer, column, row)]
                by_region[place][layer + " used"] += wire
                by_region[place][layer + " free"] += free
                if free > 0.25 * TILE * TILE / info["pitch"]:
                    fullest = max(fullest, (wire / free, layer))
            tiles.append((fullest[0], fullest[1], centre_x, centre_y, place))

    names = [layer for layer in layers if layer != "Metal1"]
    print(f"Routed wire over track length by region (macros block {', '.join(sorted(MACRO_LAYERS))}; "
          f"supply straps and adjustments not deducted)", file=out)
    print(f"{'region':<14}" + "".join(f"{name:>9}" for name in names) + f"{'all':>9}", file=out)
    for place in list(plan["bands"]) + ["beside rows", "east column", "over macros"]:
        counts = by_region[place]
        line = f"{place:<14}"
        for name in names:
            free = counts[name + " free"]
            line += f"{100.0 * counts[name + ' used'] / free:>8.1f}%" if free else f"{'--':>9}"
        used_all = sum(counts[name + " used"] for name in names)
        free_all = sum(counts[name + " free"] for name in names)
        line += f"{100.0 * used_all / free_all:>8.1f}%" if free_all else f"{'--':>9}"
        print(line, file=out)
    print(file=out)
    print(f"Fullest {TILE:.0f} um tiles, by their fullest layer", file=out)
    for share, layer, centre_x, centre_y, place in sorted(tiles, reverse=True)[:HOT_TILES]:
        print(f"  ({centre_x:7.0f}, {centre_y:7.0f}) um  {layer:<8}{100.0 * share:6.1f}%  {place}", file=out)
    print(file=out)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def draw(design, masters, plan, unit, counts, path, width, title):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    scale = 1.0 / layout.dbu

    def box(x0, y0, x1, y1):
        return kdb.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))

    order = list(UNIT_COLOURS) + ([TOP_LEVEL] if counts.get(TOP_LEVEL) else [])
    colours = dict(UNIT_COLOURS, **{TOP_LEVEL: TOP_COLOUR})
    unit_layers = {label: layout.layer(index + 1, 0) for index, label in enumerate(order)}
    outline_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)
    line_layer = layout.layer(23, 0)

    for name, label in unit.items():
        master, x, y, _ = design["components"][name]
        cell_width, cell_height = masters[master]["size"]
        top.shapes(unit_layers[label]).insert(box(x, y, x + cell_width, y + cell_height))

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    top.shapes(outline_layer).insert(box(die_x0, die_y0, die_x1, die_y1))
    for name, macro in plan["macros"].items():
        top.shapes(macro_layer).insert(box(*macro["box"]))
        label = name.split(".")[-2].removeprefix("u_") if name.count(".") >= 1 else name
        centre = ((macro["box"][0] + macro["box"][2]) / 2, (macro["box"][1] + macro["box"][3]) / 2)
        text = kdb.Text(label, kdb.Trans(int(centre[0] * scale), int(centre[1] * scale)))
        text.halign = kdb.Text.HAlignCenter
        text.valign = kdb.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

    # East column edge and band names
    column_x = plan["column_x"]
    top.shapes(line_layer).insert(box(column_x - 2, die_y0, column_x + 2, die_y1))
    for name, (low, high) in plan["bands"].items():
        text = kdb.Text(f"band {name}", kdb.Trans(int((die_x0 + 15) * scale), int((low + high) / 2 * scale)))
        text.valign = kdb.Text.VAlignCenter
        top.shapes(text_layer).insert(text)
    top.shapes(text_layer).insert(
        kdb.Text("east column", kdb.Trans(int((column_x + 20) * scale), int((die_y0 + 30) * scale))))

    # Legend east of the die
    legend_x = die_x1 + 80
    step = (die_y1 - die_y0) / 14
    for index, label in enumerate(order):
        y = die_y1 - (index + 1) * step
        top.shapes(unit_layers[label]).insert(box(legend_x, y, legend_x + 120, y + 0.6 * step))
        text = kdb.Text(f"{label}  {counts.get(label, 0):,} cells",
                        kdb.Trans(int((legend_x + 160) * scale), int((y + 0.3 * step) * scale)))
        text.valign = kdb.Text.VAlignCenter
        top.shapes(text_layer).insert(text)
    y = die_y1 - (len(order) + 1) * step
    top.shapes(macro_layer).insert(box(legend_x, y, legend_x + 120, y + 0.6 * step))
    text = kdb.Text("SRAM macro", kdb.Trans(int((legend_x + 160) * scale), int((y + 0.3 * step) * scale)))
    text.valign = kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
    if title:
        top.shapes(text_layer).insert(kdb.Text(title, kdb.Trans(int(legend_x * scale), int((die_y0 + 30) * scale))))

    view = klay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "0")
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    view.add_missing_layers()

    styles = {outline_layer: (0x000000, None), macro_layer: (MACRO_COLOUR, 1), text_layer: (0x000000, None),
              line_layer: (0x000000, 0)}
    for label, layer in unit_layers.items():
        styles[layer] = (colours[label], 0)
    for node in view.each_layer():
        info = kdb.LayerInfo(node.source_layer, node.source_datatype)
        layer = layout.find_layer(info)
        colour, dither = styles[layer]
        node.fill_color = colour
        node.frame_color = colour
        node.text_color = colour
        node.width = 1
        if dither is None:
            node.dither_pattern = 1
            node.transparent = True
        else:
            node.dither_pattern = dither
    legend_width = 1400.0
    target = kdb.DBox(die_x0 - 20, die_y0 - 20, die_x1 + legend_width, die_y1 + 20)
    height = int(width * target.height() / target.width())
    view.zoom_box(target)
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Colour the units of a placed or routed DEF and measure where they lie.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="module names of the top-level units")
    parser.add_argument("--halo", type=float, required=True, help="macro halo, in um")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", help="line under the legend, such as the run")
    parser.add_argument("--report", help="figures to write, else standard output")
    parser.add_argument("--spef", help="extracted capacitance of a routed DEF")
    parser.add_argument("--activity", help="pin transitions per second, as Tcl array settings")
    parser.add_argument("--voltage", type=float, default=1.2)
    args = parser.parse_args()

    masters, layers = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = {component[0] for component in design["components"].values()} - set(masters)
    if unknown:
        sys.exit(f"masters missing from the LEF: {' '.join(sorted(unknown))}")
    unit_names = {"u_" + name for name in args.units}
    if unit_names != set(UNIT_COLOURS):
        sys.exit(f"units {' '.join(sorted(unit_names))} do not match the colour table")

    plan = floorplan(design, masters, args.halo)
    unit, block = attribute(design, masters, unit_names)
    capacitance = read_spef(args.spef) if args.spef else {}
    if args.spef and not any(plain(name) in capacitance for name in design["nets"]):
        sys.exit(f"no net of the DEF is in {args.spef}")
    activity = read_activity(args.activity) if args.activity else {}
    if args.activity and not activity:
        sys.exit(f"no pin activity read from {args.activity}")

    out = open(args.report, "w") if args.report else sys.stdout
    print(f"DEF {args.def_file}", file=out)
    bands = ", ".join(f"{name} {low:.1f} to {high:.1f}" for name, (low, high) in plan["bands"].items())
    print(f"Bands (y, um): {bands}; east column from x = {plan['column_x']:.1f} um", file=out)
    named = sum(1 for name in unit if name.split(".")[0] in unit_names)
    print(f"Cells {len(unit)}: {named} named by unit, {len(unit) - named} placed by repair or at the top "
          f"and given the unit of their neighbours where they have one", file=out)
    print(file=out)

    places = unit_table(design, masters, plan, unit, out)
    block_table(design, masters, plan, unit, block, out)
    connections = macro_connections(design, masters, plan, unit)
    crossing_table(design, masters, plan, unit, out)
    wire_figures(design, masters, plan, connections, capacitance, activity, args.voltage, out)
    if design["routed"]:
        congestion(design, masters, plan, {name: info for name, info in layers.items()
                                           if SIGNAL_LAYERS.match(name)}, out)
    if args.png:
        draw(design, masters, plan, unit, {label: len(points) for label, points in places.items()},
             args.png, args.width, args.title)
    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
