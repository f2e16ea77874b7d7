#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route congestion map and region figures of a floorplan
# ============================================================================

import argparse

import numpy

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MACRO_BLOCKED   = ("Metal1", "Metal2", "Metal3", "Metal4")
EXCLUDED_CLASS  = ("CORE SPACER", "CORE WELLTAP")
MIN_BAND_HEIGHT = 50.0      # um, macro rows closer than this are one row
HIGH, OVER      = 0.8, 1.0
SCALE_COLOURS   = [0xf0f0f0, 0xd6e4f0, 0xb4d2e6, 0x8cbfd9, 0x6aaed6, 0x74c476, 0xb5d86a,
                   0xfee08b, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0xc51b7d]
MACRO_COLOUR    = 0x000000
IMAGE_WIDTH     = 900


def fail(message):
    raise SystemExit(f"congestion_map: {message}")

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Routing layers, and width, height and class of every master and site."""
    layers, masters = {}, {}
    for path in paths:
        layer = master = None
        properties = False
        with open(path) as lef:
            for line in lef:
                raw = line.split()
                words = [word for word in raw if word != ";"]
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif master is not None:
                    if words[0] == "CLASS" and not master[2]:
                        master[2] = " ".join(words[1:])
                    elif words[0] == "SIZE":
                        master[:2] = float(words[1]), float(words[3])
                    elif words == ["END", name]:
                        master = None
                elif words[0] in ("MACRO", "SITE"):
                    name, master, layer = words[1], [0.0, 0.0, ""], None
                    masters[name] = master
                elif words[0] == "LAYER" and len(raw) == 2:
                    layer = layers[words[1]] = {}
                elif layer is not None and words[0] in ("TYPE", "DIRECTION", "PITCH"):
                    layer[words[0]] = words[1]
    return {name: (layer["DIRECTION"], float(layer["PITCH"])) for name, layer in layers.items()
            if layer.get("TYPE") == "ROUTING" and "PITCH" in layer and "DIRECTION" in layer}, masters


def read_def(path, masters):
    """Die, core (the extent of the rows) and placed components of a DEF, in um."""
    units, die, rows, components = 1000.0, None, [], []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["ROW"]:
                x, y, step = float(words[3]) / units, float(words[4]) / units, float(words[11]) / units
                rows.append((x, y, x + int(words[7]) * step, y + masters[words[2]][1]))
            elif words[:1] == ["COMPONENTS"]:
                statement = []
                for line in def_file:
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line.split()
                    if statement[-1:] == [";"]:
                        at = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
                        if at:
                            x, y, orient = statement[at[0] + 2], statement[at[0] + 3], statement[at[0] + 5]
                            components.append((statement[1], statement[2], float(x) / units, float(y) / units, orient))
                        statement = []
                break
    if die is None or not rows:
        fail(f"{path}: no DIEAREA or no ROW before COMPONENTS")
    rows = numpy.array(rows)
    return units, die, (rows[:, 0].min(), rows[:, 1].min(), rows[:, 2].max(), rows[:, 3].max()), components


def read_guides(path, wanted, known):
    """Guide boxes of the wanted layers as rows of net, x1, y1, x2, y2 in DEF units."""
    boxes = {layer: [] for layer in wanted}
    net, inside = -1, False
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not inside and len(words) == 1 and words[0] not in ("(", ")"):
                net += 1
            elif words == ["("] and not inside or words == [")"] and inside:
                inside = not inside
            elif inside and len(words) == 5 and words[4] in known \
                    and all(word.lstrip("-").isdigit() for word in words[:4]):
                if words[4] in boxes:
                    boxes[words[4]].append([net] + [int(word) for word in words[:4]])
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if inside or net < 0:
        fail(f"{path}: no guide, or the last one is not closed")
    return {layer: numpy.array(rows, dtype=numpy.int64).reshape(-1, 5) for layer, rows in boxes.items()}, net + 1


def read_regions(path):
    regions = {}
    with open(path) as region_file:
        for number, line in enumerate(region_file, 1):
            words = line.split("#")[0].split()
            try:
                if words:
                    x0, y0, x1, y1 = (float(word) for word in words[1:])
                    regions.setdefault(words[0], []).append((x0, y0, x1, y1))
            except ValueError:
                fail(f"{path}:{number}: expected 'name llx lly urx ury' in um")
    return regions


def derive_regions(core, macros):
    """Bands between macro rows, the rest of the core beside the rows, and the column east of the macros."""
    rows = []
    for _, x0, y0, x1, y1 in sorted(macros, key=lambda macro: macro[2]):
        if rows and y0 < rows[-1][1] + MIN_BAND_HEIGHT:
            rows[-1][1] = max(rows[-1][1], y1)
        else:
            rows.append([y0, y1])
    east = min(max([macro[3] for macro in macros], default=core[2]), core[2])
    cuts = [core[1]] + [y for row in rows for y in row] + [core[3]]
    regions, beside = {}, []
    for index, (low, high) in enumerate(zip(cuts, cuts[1:])):
        low, high = max(low, core[1]), min(high, core[3])
        if high > low and index % 2 == 0 and 0 < index < len(cuts) - 2:
            regions[f"band {chr(ord('A') + index // 2 - 1)}"] = [(core[0], low, east, high)]
        elif high > low:
            beside.append((core[0], low, east, high))
    regions["beside rows" if macros else "core"] = beside
    if east < core[2]:
        regions["east column"] = [(east, core[1], core[2], core[3])]
    return regions

# ----------------------------------------------------------------------------
# Usage and capacity
# ----------------------------------------------------------------------------


def usage_map(boxes, grid, horizontal, edges):
    """Distinct nets covering each gcell, or with edges crossing the busier of its two edges along the layer."""
    origin_x, origin_y, size, columns, rows = grid
    x0, x1 = (numpy.clip((boxes[:, i] - end - origin_x) // size, 0, columns - 1) for i, end in ((1, 0), (3, 1)))
    y0, y1 = (numpy.clip((boxes[:, i] - end - origin_y) // size, 0, rows - 1) for i, end in ((2, 0), (4, 1)))
    # Edge k joins gcells k and k + 1 along the layer, and is counted at gcell k
    if edges:
        x1, y1 = (x1 - 1, y1) if horizontal else (x1, y1 - 1)
    keep = (x1 >= x0) & (y1 >= y0)
    nets, x0, x1, y0, widths = boxes[keep, 0], x0[keep], x1[keep], y0[keep], (x1 - x0 + 1)[keep]
    counts = widths * (y1[keep] - y0 + 1)
    owner = numpy.repeat(numpy.arange(len(counts)), counts)
    offset = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    cell = (y0[owner] + offset // widths[owner]) * columns + x0[owner] + offset % widths[owner]
    cells = numpy.unique(nets[owner] * (columns * rows) + cell) % (columns * rows)
    usage = numpy.bincount(cells, minlength=columns * rows).reshape(rows, columns)
    # The last edge along the layer is never used, so rolling it round to gcell 0 adds nothing
    return numpy.maximum(usage, numpy.roll(usage, 1, axis=1 if horizontal else 0)) if edges else usage


def macro_cover(macros, x_edges, y_edges):
    """Share of each gcell's area under a macro outline."""
    cover = numpy.zeros((len(y_edges) - 1, len(x_edges) - 1))
    for _, x0, y0, x1, y1 in macros:
        across = numpy.clip(numpy.minimum(x_edges[1:], x1) - numpy.maximum(x_edges[:-1], x0), 0, None)
        up = numpy.clip(numpy.minimum(y_edges[1:], y1) - numpy.maximum(y_edges[:-1], y0), 0, None)
        cover += numpy.outer(up, across)
    return cover / numpy.outer(numpy.diff(y_edges), numpy.diff(x_edges))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def draw(path, title, die, x_edges, y_edges, worst, macros):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    top = layout.create_cell("congestion")
    scale_layers = [layout.layer(index + 1, 0) for index in range(len(SCALE_COLOURS))]
    macro_layer, text_layer = layout.layer(30, 0), layout.layer(31, 0)
    colours = dict(zip(scale_layers + [macro_layer, text_layer], SCALE_COLOURS + [MACRO_COLOUR, 0x000000]))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def text(label, x, y):
        top.shapes(text_layer).insert(kdb.DText(label, x, y))

    steps = numpy.minimum(numpy.nan_to_num(worst * 10).astype(int), len(SCALE_COLOURS) - 1)
    for row, column in zip(*numpy.nonzero(numpy.isfinite(worst))):
        box(scale_layers[steps[row, column]], x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
    box(macro_layer, *die)
    for name, x0, y0, x1, y1 in macros:
        box(macro_layer, x0, y0, x1, y1)
        text(name.split(".")[-2] if "." in name else name, x0 + 10, (y0 + y1) / 2)

    # Legend east of the die
    width, height = die[2] - die[0], die[3] - die[1]
    x, step = die[2] + 0.04 * width, height / 16
    for index, layer in enumerate(scale_layers):
        y = die[3] - (index + 1) * step
        box(layer, x, y, x + 0.04 * width, y + 0.7 * step)
        text(f"{10 * index} %" + (" and above" if index == len(scale_layers) - 1 else f" to {10 * index + 10} %"),
             x + 0.06 * width, y + 0.2 * step)
    text(title, die[0], die[3] + 0.03 * height)

    view = klay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("default-text-size", "0"),
                       ("text-font", "0")):
        view.set_config(key, value)
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    view.add_missing_layers()
    view.max_hier()
    for node in view.each_layer():
        layer = layout.find_layer(kdb.LayerInfo(node.source_layer, node.source_datatype))
        node.fill_color = node.frame_color = node.text_color = colours[layer]
        node.dither_pattern = 1 if layer in (macro_layer, text_layer) else 0
        node.width = 2 if layer == macro_layer else 0
    target = kdb.DBox(die[0] - 0.01 * width, die[1] - 0.02 * height, die[2] + 0.3 * width, die[3] + 0.08 * height)
    view.save_image_with_options(path, IMAGE_WIDTH, int(IMAGE_WIDTH * target.height() / target.width()),
                                 0, 1, 0, target, False)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def ratio_maps(args, layers, masters, units, die, components, boxes):
    """Gcell edges, macro outlines, closed gcells and usage over capacity by layer."""
    every_box = numpy.concatenate(list(boxes.values()))
    if not len(every_box):
        fail(f"{args.guide}: no guide box on {' '.join(args.adjust[0::2])}")
    size = round(args.gcell * units) if args.gcell else \
        int(numpy.minimum(every_box[:, 3] - every_box[:, 1], every_box[:, 4] - every_box[:, 2]).min())
    # The last column and row of gcells take the remainder of the die
    columns, rows = (max(1, round((die[axis + 2] - die[axis]) * units) // size) for axis in (0, 1))
    grid = (round(die[0] * units), round(die[1] * units), size, columns, rows)
    x_edges = numpy.append(die[0] + size / units * numpy.arange(columns), die[2])
    y_edges = numpy.append(die[1] + size / units * numpy.arange(rows), die[3])

    macros = []
    for name, master, x, y, orient in components:
        width, height = masters[master][:2] if orient in ("N", "S", "FN", "FS") else masters[master][1::-1]
        if masters[master][2].startswith("BLOCK"):
            macros.append((name, x, y, x + width, y + height))
    closed = macro_cover(macros, x_edges, y_edges) >= 0.5
    ratios, closed_use = {}, {}
    for layer, share in zip(args.adjust[0::2], map(float, args.adjust[1::2])):
        direction, pitch = layers[layer]
        across = numpy.diff(y_edges)[:, None] if direction == "HORIZONTAL" else numpy.diff(x_edges)[None, :]
        capacity = numpy.broadcast_to(across / pitch * (1 - share), closed.shape).copy()
        if layer in MACRO_BLOCKED:
            capacity[closed] = 0
        usage = usage_map(boxes[layer], grid, direction == "HORIZONTAL", args.edges)
        ratios[layer] = numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1e-9), numpy.nan)
        closed_use[layer] = int(((capacity == 0) & (usage > 0)).sum())
    return (size / units, x_edges, y_edges), macros, closed, ratios, closed_use


def region_table(regions, components, masters, macros, x_edges, y_edges, closed, worst):
    centres_x, centres_y = numpy.meshgrid((x_edges[:-1] + x_edges[1:]) / 2, (y_edges[:-1] + y_edges[1:]) / 2)
    cells = numpy.array([(x + masters[master][0] / 2, y + masters[master][1] / 2, masters[master][0] * masters[master][1])
                         for _, master, x, y, _ in components
                         if masters[master][2].startswith("CORE") and masters[master][2] not in EXCLUDED_CLASS])
    cells = cells.reshape(-1, 3)
    lines = [f"{'region':<14}{'area mm2':>10}{'free mm2':>10}{'cells mm2':>11}{'density':>9}{'mean':>8}{'p95':>8}"]
    for name, rectangles in regions.items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rectangles)
        free = area - sum(max(0, min(x1, m[3]) - max(x0, m[1])) * max(0, min(y1, m[4]) - max(y0, m[2]))
                          for x0, y0, x1, y1 in rectangles for m in macros)
        inside, chosen = numpy.zeros(len(cells), bool), numpy.zeros(worst.shape, bool)
        for x0, y0, x1, y1 in rectangles:
            inside |= (cells[:, 0] >= x0) & (cells[:, 0] < x1) & (cells[:, 1] >= y0) & (cells[:, 1] < y1)
            chosen |= (centres_x >= x0) & (centres_x < x1) & (centres_y >= y0) & (centres_y < y1)
        values, cell_area = worst[chosen & ~closed & numpy.isfinite(worst)], cells[inside, 2].sum()
        line = f"{name:<14}{area / 1e6:>10.3f}{free / 1e6:>10.3f}{cell_area / 1e6:>11.3f}"
        line += f"{100 * cell_area / free:>8.1f}%" if free > 0 else f"{'--':>9}"
        line += f"{100 * values.mean():>7.0f}%{100 * numpy.percentile(values, 95):>7.0f}%" if len(values) else ""
        lines.append(line)
    return lines

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Map global-route congestion from the router's guides.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEFs")
    parser.add_argument("--adjust", nargs="+", required=True, help="pairs of layer and held-back share")
    parser.add_argument("--gcell", type=float, help="um, else the narrowest guide box")
    parser.add_argument("--edges", action="store_true", help="count nets crossing gcell edges, not covering gcells")
    parser.add_argument("--regions", help="lines of 'name llx lly urx ury' in um")
    parser.add_argument("--png")
    parser.add_argument("--title", default="")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        layers, masters = read_lef(args.lef)
        if len(args.adjust) % 2 or any(layer not in layers or not 0 <= float(share) < 1
                                       for layer, share in zip(args.adjust[0::2], args.adjust[1::2])):
            fail("--adjust takes pairs of a routing layer and a share from 0 to below 1")
        units, die, core, components = read_def(args.def_file, masters)
        missing = {component[1] for component in components} - set(masters)
        if missing:
            fail(f"masters not in the LEFs: {' '.join(sorted(missing))}")
        boxes, net_count = read_guides(args.guide, args.adjust[0::2], layers)
        regions = read_regions(args.regions) if args.regions else None
    except OSError as error:
        fail(error)
    except (ValueError, IndexError, KeyError) as error:
        fail(f"input not understood: {error!r}")

    (gcell, x_edges, y_edges), macros, closed, ratios, closed_use = \
        ratio_maps(args, layers, masters, units, die, components, boxes)
    stack = numpy.nan_to_num(numpy.stack(list(ratios.values())), nan=-1.0)
    worst = numpy.where(stack.max(axis=0) >= 0, stack.max(axis=0), numpy.nan)
    hot_layer, hot_row, hot_column = numpy.unravel_index(numpy.argmax(stack), stack.shape)

    counted = "cross the busier edge of a gcell along the layer" if args.edges else "cover a gcell on the layer"
    lines = [f"Global-route congestion of {args.def_file}",
             f"Guides {args.guide}: {net_count} nets, gcell {gcell:.2f} um, grid {len(x_edges) - 1} x {len(y_edges) - 1}",
             f"Usage counts the distinct nets whose guides {counted},",
             "an estimate of the router's own demand. Capacity is the tracks across the gcell less the adjustment,",
             "none on Metal1 to Metal4 where a macro covers half the gcell or more. Supply straps are not deducted.",
             "",
             f"Worst gcell {100 * worst[hot_row, hot_column]:.0f} % on {list(ratios)[hot_layer]} at "
             f"x {x_edges[hot_column]:.1f} to {x_edges[hot_column + 1]:.1f} um, "
             f"y {y_edges[hot_row]:.1f} to {y_edges[hot_row + 1]:.1f} um",
             "",
             "Gcells over 80 % and 100 % of capacity, as counts and shares of the gcells where the layer is open",
             f"{'layer':<8}{'open':>8}{'over 80 %':>16}{'over 100 %':>16}{'worst':>8}{'used closed':>13}"]
    for layer, ratio in list(ratios.items()) + [("worst", worst)]:
        opened = max(1, numpy.isfinite(ratio).sum())
        high, over = (ratio > HIGH).sum(), (ratio > OVER).sum()
        lines.append(f"{layer:<8}{opened:>8}{high:>8}{100 * high / opened:>7.1f} %{over:>8}{100 * over / opened:>7.1f} %"
                     f"{100 * numpy.nanmax(ratio):>6.0f} %{closed_use.get(layer, ''):>13}")
    lines += ["", "Regions, standard cells counted by their centres, gcells by their centres where no macro closes them"]
    lines += region_table(regions or derive_regions(core, macros), components, masters, macros,
                          x_edges, y_edges, closed, worst)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if args.png:
        draw(args.png, args.title, die, x_edges, y_edges, worst, macros)


if __name__ == "__main__":
    main()
