#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design and flow settings against the floorplan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION        = 0.663   # cells and macros over the core, at the floorplan
UTILIZATION_SPREAD = 0.03    # how far the frozen outline may leave it at the floorplan
UTILIZATION_GROWTH = 0.10    # what placement, repair and port buffers may add
ASPECT_RATIO       = 1.4     # core width over height
ASPECT_TOLERANCE   = 0.02
CHANNEL_WIDTH      = 40.0    # open columns through every macro row, in um
CHANNEL_COUNT      = 2       # one at the west edge, one between the west and east macros
CHANNEL_SHORTFALL  = 2.0
MIN_BAND_HEIGHT    = 150.0   # logic band between facing macro rows, in um
MIN_HALO           = 10.0    # cell keep-out at a macro's edges without pins, in um
MIN_PIN_HALO       = 4.0     # cell keep-out at its pin edge, for the pin wires
MACRO_COUNT        = 15
ORIENTATIONS       = {"N": "R0", "FS": "MX"}

# Macro rows from the south edge up: orientation and instance names
MACRO_ROWS = [
    ("MX", ["u_lb0", "u_lb1", "u_lb2"]),
    ("R0", ["u_lb3", "u_lb4", "u_lb5", "u_colsum"]),
    ("MX", ["u_cur0", "u_cur1"]),
    ("R0", ["u_sb0", "u_sb1"]),
    ("MX", ["u_win0", "u_win1"]),
    ("R0", ["u_win2", "u_win3"]),
]

# Pin edges by port name
PIN_EDGES = [
    ("pix_*", "west"),
    ("m_axi_*", "east"),
    ("reg_*", "north"),
    ("irq_*", "north"),
    ("scan_*", "north"),
    ("clk_*", "north"),
    ("rst_*", "north"),
]

PLAIN_FLOPS = re.compile(r"sg13g2_dfrbp")
SCAN_FLOPS  = re.compile(r"sg13g2_sdfrbp")
BUFFERS     = re.compile(r"sg13g2_buf_")
INVERTERS   = re.compile(r"sg13g2_inv_")

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size, class and signal pin boxes of each macro in the LEF files."""
    masters = {}
    sites = {}
    layers = []
    site = None
    name = None
    pin = None
    use = None
    for path in paths:
        with open(path) as lef:
            properties = False
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "LAYER" and name is None and site is None and words[1] not in layers:
                    layers.append(words[1])
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and len(words) > 1 and words[1] == site:
                        site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                    masters[name]["pins"].append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters, sites, layers


def read_def(path):
    """Die, rows, components, pins and supply wire layers of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "supply_layers": set(), "nets": {}}
    units = 1000.0
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((words[2], float(words[3]) / units, float(words[4]) / units,
                                           int(words[7]), float(words[11]) / units))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                unplaced = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, status, float(x) / units, float(y) / units, orient)
                elif unplaced:
                    design["components"][unplaced.group(1)] = (unplaced.group(2), "UNPLACED", 0.0, 0.0, "N")
            elif section == "PINS":
                name = re.match(r"\s*-\s+(\S+)", text).group(1)
                layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS":
                name = re.match(r"\s*-\s+(\S+)", text).group(1)
                design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            elif section == "SPECIALNETS":
                design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def placed_box(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, dx, dy_south, dy_north):
    return (box[0] - dx, box[1] - dy_south, box[2] + dx, box[3] + dy_north)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"flow setting {name} is not in the environment; run this check through make")
    return os.environ[name]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    masters, sites, layer_order = read_lef(args.lef)
    design = read_def(args.def_file)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    report = Report()

    # Settings of the flow
    die_setting = [float(value) for value in setting("DIE_AREA").split()]
    core_setting = [float(value) for value in setting("CORE_AREA").split()]
    halo = float(setting("MACRO_HALO"))
    pin_halo = float(setting("MACRO_PIN_HALO"))
    channel_setting = float(setting("MACRO_CHANNEL"))
    bottom_layer = setting("MIN_ROUTING_LAYER")
    top_layer = setting("MAX_ROUTING_LAYER")
    pin_layers = [setting("PIN_LAYER_HOR"), setting("PIN_LAYER_VER")]

    # The outline is frozen: the die of the settings, within the die area goal
    die_goal = next((goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"), None)
    die_setting_area = (die_setting[2] - die_setting[0]) * (die_setting[3] - die_setting[1])
    report.item("outline setting", len(die_setting) == 4 and len(core_setting) == 4 and die_goal is not None
                and die_setting_area <= die_goal,
                f"die {die_setting[2] - die_setting[0]:.2f} x {die_setting[3] - die_setting[1]:.2f} um, "
                f"{die_setting_area:.0f} um2 for at most {die_goal} um2")
    report.item("halo setting", halo >= MIN_HALO and pin_halo >= MIN_PIN_HALO,
                f"{halo:.0f} um, {pin_halo:.0f} um at the pins, for at least {MIN_HALO:.0f} and {MIN_PIN_HALO:.0f} um")
    report.item("channel setting", abs(channel_setting - CHANNEL_WIDTH) <= CHANNEL_SHORTFALL,
                f"{channel_setting:.1f} um for a target of {CHANNEL_WIDTH:.0f} um")

    # Routing layers
    allowed_top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    rank = {name: index for index, name in enumerate(layer_order)}
    layer_problems = []
    for name in [bottom_layer, top_layer] + pin_layers:
        if name not in rank:
            layer_problems.append(f"{name} is no layer of the technology")
    if not layer_problems:
        if rank[top_layer] > rank[allowed_top]:
            layer_problems.append(f"signals reach {top_layer}, above {allowed_top}")
        if rank[bottom_layer] > rank[top_layer]:
            layer_problems.append(f"{bottom_layer} lies above {top_layer}")
        for name in pin_layers:
            if rank[name] > rank[allowed_top]:
                layer_problems.append(f"pins on {name}, above {allowed_top}")
        for pin, data in design["pins"].items():
            if data["use"] == "SIGNAL" and data["layer"] and rank.get(data["layer"], 0) > rank[allowed_top]:
                layer_problems.append(f"pin {pin} on {data['layer']}")
        for name in design["supply_layers"]:
            if name in rank and rank[name] > rank[supply_top]:
                layer_problems.append(f"supply wires on {name}, above {supply_top}")
    report.item("routing layers", not layer_problems,
                "; ".join(layer_problems[:5]) or f"signals {bottom_layer} to {top_layer}, supply up to {supply_top}")

    # Outline
    if not design["rows"] or "die" not in design or any(r[0] not in sites for r in design["rows"]):
        report.item("outline", False, "the DEF has no die or rows, or rows of an unknown site")
        return finish(report)
    core = (min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
            max(r[1] + r[3] * r[4] for r in design["rows"]),
            max(r[2] + sites[r[0]][1] for r in design["rows"]))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_box = design["die"]
    core_box = (core_setting[0], core_setting[1], core_setting[2], core_setting[3])
    outline_moved = [f"{a:.2f}" for a, b in zip(die_box + core, tuple(die_setting) + core_box) if abs(a - b) > 0.005]
    report.item("outline", not outline_moved,
                f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um, core {core_width:.2f} x "
                f"{core_height:.2f} um" + (f", not the frozen figures ({', '.join(outline_moved)})" if outline_moved else ""))
    aspect = core_width / core_height
    report.item("aspect", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                f"core {core_width:.1f} x {core_height:.1f} um, {aspect:.3f}")

    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    missing_masters = set()
    unplaced = []
    for name, component in design["components"].items():
        master = component[0]
        if master not in masters:
            missing_masters.add(master)
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            macro_area += width * height
            macros[name] = component
        elif masters[master]["class"] == "CORE SPACER":
            # Fill cells take the space that is left, and count for nothing
            pass
        else:
            cell_area += width * height
            cells.append((name, component))
        if component[1] == "UNPLACED":
            unplaced.append(name)
    report.item("views", not missing_masters, ", ".join(sorted(missing_masters)) or "every master has a LEF view")
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}" if unplaced
                else f"{len(design['components'])} instances")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.item("utilization", UTILIZATION - UTILIZATION_SPREAD <= utilization
                <= UTILIZATION + UTILIZATION_SPREAD + UTILIZATION_GROWTH,
                f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
                f"from {100 * (UTILIZATION - UTILIZATION_SPREAD):.0f}% "
                f"up to {100 * (UTILIZATION + UTILIZATION_SPREAD + UTILIZATION_GROWTH):.0f}%")

    # Macros
    report.item("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} of {MACRO_COUNT}")
    boxes = {name: placed_box(component, masters) for name, component in macros.items()}
    problems = []
    for name, component in macros.items():
        box = boxes[name]
        if component[1] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component[1]}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            problems.append(f"{name} leaves the core")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
    report.item("macro legality", not problems, "; ".join(problems[:5]) or "fixed, inside the core, apart")

    # Rows of the plan, their orientation and the bands between them
    problems = []
    row_boxes = []
    for row, (orientation, names) in enumerate(MACRO_ROWS, 1):
        found = []
        for short in names:
            hits = [name for name in macros if f".{short}." in f".{name}."]
            if len(hits) != 1:
                problems.append(f"{short}: {len(hits)} macros")
                continue
            found.append(hits[0])
            given = ORIENTATIONS.get(macros[hits[0]][4], macros[hits[0]][4])
            if given != orientation:
                problems.append(f"{hits[0]} is {given}, row {row} is {orientation}")
        if found:
            row_boxes.append((orientation, [boxes[name] for name in found]))
            west_to_east = sorted(found, key=lambda name: boxes[name][0])
            if [n for n in west_to_east] != found:
                problems.append(f"row {row} is not {', '.join(names)} from west to east")
    report.item("macro rows", not problems, "; ".join(problems[:5]) or "six rows, R0 and MX as planned")

    bands = []
    if len(row_boxes) == len(MACRO_ROWS):
        for lower, upper in ((0, 1), (2, 3), (4, 5)):
            bottom = max(box[3] for box in row_boxes[lower][1])
            top = min(box[1] for box in row_boxes[upper][1])
            bands.append((bottom, top))
        heights = [top - bottom for bottom, top in bands]
        report.item("bands", all(height >= MIN_BAND_HEIGHT for height in heights),
                    "A, B, C " + ", ".join(f"{height:.0f}" for height in heights) + " um")

        # The pins of each row face its band: R0 has them on its south edge
        facing = []
        for orientation, row in row_boxes:
            for box in row:
                pin_y = box[1] if orientation == "R0" else box[3]
                if not any(bottom - 1.0 <= pin_y <= top + 1.0 for bottom, top in bands):
                    facing.append(f"macro at ({box[0]:.0f}, {box[1]:.0f})")
        report.item("pins face bands", not facing, "; ".join(facing[:3]) or "every macro's pin edge is on a band")

        # Columns free of macros through every row
        blocked = sorted((box[0], box[2]) for _, row in row_boxes for box in row)
        openings = []
        edge = core[0]
        reach = max(box[2] for _, row in row_boxes for box in row)
        for llx, urx in blocked:
            if llx - edge >= CHANNEL_WIDTH - CHANNEL_SHORTFALL and llx < reach:
                openings.append((edge, llx - edge))
            edge = max(edge, urx)
        report.item("channels", len(openings) == CHANNEL_COUNT and openings[0][0] <= core[0] + 0.01,
                    ", ".join(f"{width:.1f} um at x = {at:.1f} um" for at, width in openings)
                    + f" open through all rows, for {CHANNEL_COUNT} with one at the west edge")
        channel_boxes = [(at, min(box[1] for box in row), at + width, max(box[3] for box in row))
                         for at, width in openings for _, row in row_boxes]
    else:
        channel_boxes = []

    # Keep-outs: no cell in a halo or in the channel
    intruders = []
    halos = []
    for name, component in macros.items():
        box = boxes[name]
        pins_south = ORIENTATIONS.get(component[4]) == "R0"
        halos.append((name, grow(box, halo - 0.01, pin_halo - 0.01 if pins_south else 0.0,
                                 0.0 if pins_south else pin_halo - 0.01)))
    for name, component in cells:
        box = placed_box(component, masters)
        for macro, keep_out in halos:
            if overlaps(box, keep_out):
                intruders.append(f"{name} by {macro}")
                break
        else:
            if any(overlaps(box, channel) for channel in channel_boxes):
                intruders.append(f"{name} in the channel")
    report.item("keep-outs", not intruders, f"{len(intruders)} cells, such as " + "; ".join(intruders[:3])
                if intruders else f"halos of {halo:.0f} um and {pin_halo:.0f} um at the pins, channel clear")

    # Pin edges
    die = design["die"]
    misplaced = []
    unplaced_pins = []
    for pin, data in design["pins"].items():
        if data["use"] != "SIGNAL":
            continue
        if data["place"] is None:
            unplaced_pins.append(pin)
            continue
        x, y = data["place"]
        edge = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda item: item[1])[0]
        wanted = next((side for pattern, side in PIN_EDGES if fnmatch.fnmatch(pin, pattern)), None)
        if wanted != edge:
            misplaced.append(f"{pin} on the {edge} edge")
        elif pin.startswith("pix_") and bands and not bands[0][0] <= y <= bands[0][1]:
            misplaced.append(f"{pin} beside a macro row, not at band A")
    report.item("pin edges", not misplaced and not unplaced_pins,
                "; ".join((misplaced + [f"{p} unplaced" for p in unplaced_pins])[:5])
                or "pixel west at band A, AXI east, the rest north")

    # Scan
    plain = [name for name, component in cells if PLAIN_FLOPS.match(component[0])]
    scan = [name for name, component in cells if SCAN_FLOPS.match(component[0])]
    report.item("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain"
                + (f", such as {plain[:3]}" if plain else ""))

    # Every scan enable pin sees scan_en through buffers and pairs of inverters
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    upright = set()
    inverted = set()
    front = [(net, False) for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins]
    while front:
        net, flipped = front.pop()
        seen = inverted if flipped else upright
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, ("",))[0]
            if pin == "A" and BUFFERS.match(master) and (instance, "X") in pins_of:
                front.append((pins_of[(instance, "X")], flipped))
            elif pin == "A" and INVERTERS.match(master) and (instance, "Y") in pins_of:
                front.append((pins_of[(instance, "Y")], not flipped))
    loose = [name for name in scan if pins_of.get((name, "SCE")) not in upright
             or pins_of.get((name, "SCE")) in inverted]
    report.item("scan enable", scan and not loose, f"{len(loose)} scan flops off scan_en, such as {loose[:3]}"
                if loose else f"{len(scan)} scan enables on scan_en")

    return finish(report)


def finish(report):
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
