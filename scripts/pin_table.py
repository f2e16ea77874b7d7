#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin table of the block from its LEF abstract
# ============================================================================

import argparse
import csv
import re
import sys
from dataclasses import dataclass, field

EDGE_ORDER = ["west", "north", "east", "south"]

# Statements of a pin that carry nothing for the table
PIN_SKIPPED = re.compile(r"^(ANTENNA\w+|SHAPE|TAPERRULE|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|MUSTJOIN|PROPERTY)\b")
MACRO_SKIPPED = re.compile(r"^(CLASS|FOREIGN|SYMMETRY|SITE|PROPERTY|EEQ|SOURCE)\b")


class LefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2)


def statements(path):
    """Statements of a LEF file as (line number, words), split at semicolons."""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            for part in line.split(";"):
                words = part.split()
                if words:
                    yield number, words


def read_macro(path, top):
    size = None
    pins = []
    in_macro = False
    pin = None
    in_port = False
    layer = None
    in_obs = False
    found = False

    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]

        if not in_macro:
            if keyword == "MACRO" and len(words) == 2 and words[1] == top:
                in_macro = True
                found = True
            continue

        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            continue

        if pin is None:
            if keyword == "END" and words[1:] == [top]:
                in_macro = False
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                if [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise LefError(f"{where}: origin {' '.join(words[1:])} is not at 0 0")
            elif keyword == "PIN" and len(words) == 2:
                pin = Pin(words[1])
            elif keyword == "OBS":
                in_obs = True
            elif not MACRO_SKIPPED.match(keyword):
                raise LefError(f"{where}: cannot read \"{' '.join(words)}\" in MACRO {top}")
            continue

        if in_port:
            if keyword == "END" and len(words) == 1:
                in_port = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: shape of pin {pin.name} before any LAYER")
                numbers = [float(word) for word in words[1:] if word != "MASK"]
                if len(numbers) != 4:
                    raise LefError(f"{where}: cannot read \"{' '.join(words)}\"")
                x1, y1, x2, y2 = numbers
                pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "CLASS":
                pass
            else:
                raise LefError(f"{where}: cannot read \"{' '.join(words)}\" in a port of pin {pin.name}")
            continue

        if keyword == "END" and words[1:] == [pin.name]:
            if not pin.shapes:
                raise LefError(f"{where}: pin {pin.name} has no shape")
            pins.append(pin)
            pin = None
        elif keyword == "DIRECTION":
            pin.direction = words[1]
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif not PIN_SKIPPED.match(keyword):
            raise LefError(f"{where}: cannot read \"{' '.join(words)}\" in pin {pin.name}")

    if not found:
        raise LefError(f"{path}: no MACRO {top}")
    if in_macro or pin is not None:
        raise LefError(f"{path}: MACRO {top} is not closed")
    if size is None:
        raise LefError(f"{path}: MACRO {top} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {top} has no pins")
    return size, pins


def edge_of(pin, width, height):
    """Edge that every shape of a signal pin touches, and its center along that edge."""
    edges = set()
    for _, x1, y1, x2, y2 in pin.shapes:
        touched = [name for name, hit in (("west", x1 <= 0.0), ("east", x2 >= width),
                                           ("south", y1 <= 0.0), ("north", y2 >= height)) if hit]
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            raise LefError(f"pin {pin.name} has a shape at ({x1}, {y1}) to ({x2}, {y2}) on {where}")
        edges.update(touched)
    if len(edges) != 1:
        raise LefError(f"pin {pin.name} lies on {' and '.join(sorted(edges))}")
    edge = edges.pop()
    layers = {shape[0] for shape in pin.shapes}
    if len(layers) != 1:
        raise LefError(f"pin {pin.name} has shapes on {', '.join(sorted(layers))}")
    x1 = min(shape[1] for shape in pin.shapes)
    y1 = min(shape[2] for shape in pin.shapes)
    x2 = max(shape[3] for shape in pin.shapes)
    y2 = max(shape[4] for shape in pin.shapes)
    position = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, layers.pop(), position


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({shape[0] for shape in pin.shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin.shapes})
        centers = sorted((shape[1] + shape[3]) / 2 for shape in pin.shapes)
        steps = sorted({round(b - a, 3) for a, b in zip(centers, centers[1:])})
        y_low = min(shape[2] for shape in pin.shapes)
        y_high = max(shape[4] for shape in pin.shapes)
        rows.append({
            "net": pin.name,
            "layer": ", ".join(layers),
            "straps": len(pin.shapes),
            "width": ", ".join(f"{width:.2f}" for width in widths),
            "first": f"{centers[0]:.2f}",
            "pitch": ", ".join(f"{step:.2f}" for step in steps) or "--",
            "extent": f"{y_low:.2f} to {y_high:.2f}",
        })
    return rows


def rst_table(header, rows):
    widths = [max(len(str(value)) for value in [title] + [row[index] for row in rows])
              for index, title in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["   " + rule,
             "   " + "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(value).ljust(width)
                                       for value, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block from its LEF abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="table to write (.rst or .csv)")
    args = parser.parse_args()

    try:
        (width, height), pins = read_macro(args.lef, args.top)
        signals = []
        supplies = []
        for pin in pins:
            if pin.use in ("POWER", "GROUND"):
                supplies.append(pin)
            elif pin.use in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"):
                if pin.direction not in ("INPUT", "OUTPUT", "INOUT"):
                    raise LefError(f"pin {pin.name} has no direction")
                edge, layer, position = edge_of(pin, width, height)
                signals.append((pin.name, pin.direction.lower(), edge, layer, position))
            else:
                raise LefError(f"pin {pin.name} has the use {pin.use}")
        if not supplies:
            raise LefError(f"MACRO {args.top} has no supply pin")
    except (LefError, ValueError, IndexError, OSError) as error:
        print(f"pin table: FAIL  {error}", file=sys.stderr)
        return 1

    signals.sort(key=lambda row: (EDGE_ORDER.index(row[2]), row[4], natural_key(row[0])))

    if args.out.endswith(".csv"):
        with open(args.out, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["name", "direction", "edge", "layer", "position_um"])
            for name, direction, edge, layer, position in signals:
                writer.writerow([name, direction, edge, layer, f"{position:.3f}"])
    else:
        counts = {edge: sum(1 for row in signals if row[2] == edge) for edge in EDGE_ORDER}
        title = f"{args.top} pin table"
        lines = [
            f".. Generated by scripts/pin_table.py from {args.lef}; not to be edited.",
            "",
            "=" * len(title),
            title,
            "=" * len(title),
            "",
            f"The block measures {width:.2f} x {height:.2f} um. Positions are in um from the",
            "lower left corner in orientation R0, along the edge: y on the west and east",
            "edges, x on the north and south edges, at the center of the pin shape.",
            f"There are {len(signals)} signal pins: "
            + ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER) + ".",
            "",
            "1 Supply pins",
            "=============",
            "",
            "The supply pins are straps across the block, listed below by net.",
            "",
            ".. table:: Supply pins",
            "",
        ]
        supply_header = ["net", "layer", "straps", "width (um)", "first x (um)", "pitch (um)", "extent y (um)"]
        lines += rst_table(supply_header, [[row[key] for key in ("net", "layer", "straps", "width", "first", "pitch", "extent")]
                                           for row in supply_rows(supplies)])
        lines += [
            "",
            "2 Signal pins",
            "=============",
            "",
            "The signal pins are listed below by edge, in order along the edge.",
            "",
            ".. table:: Signal pins",
            "",
        ]
        lines += rst_table(["name", "direction", "edge", "layer", "position (um)"],
                           [[f"``{name}``", direction, edge, layer, f"{position:.3f}"]
                            for name, direction, edge, layer, position in signals])
        with open(args.out, "w") as table:
            table.write("\n".join(lines) + "\n")

    print(f"pin table: {len(signals)} signal pins, {len(supplies)} supply nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
