#!/usr/bin/env python3
# ============================================================================
# fill_gds.py
# Metal and Activ fill of the routed block's GDS
# ============================================================================

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import klayout.db as db

# ----------------------------------------------------------------------------
# Density rules of the kit (global, and 800 um windows at a 400 um step)
# ----------------------------------------------------------------------------

# name         global min  global max  window min  window max  (fractions)
DENSITY_RULES = {
    "Activ":     (0.35,      0.55,       0.25,       0.65),
    "GatPoly":   (0.15,      None,       None,       None),
    "Metal1":    (0.35,      0.60,       0.25,       0.75),
    "Metal2":    (0.35,      0.60,       0.25,       0.75),
    "Metal3":    (0.35,      0.60,       0.25,       0.75),
    "Metal4":    (0.35,      0.60,       0.25,       0.75),
    "Metal5":    (0.35,      0.60,       0.25,       0.75),
    "TopMetal1": (0.25,      0.70,       None,       None),
    "TopMetal2": (0.25,      0.70,       None,       None),
}

WINDOW = 800.0
STEP   = 400.0

# Drawn layers; fill (22) counts towards density and slits (24) are taken off
DRAWN = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": (10, 0),
         "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
         "TopMetal1": (126, 0), "TopMetal2": (134, 0)}

FILL_DATATYPE   = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE   = 24

ACTIV_MASK    = (1, 20)
CONT          = (6, 0)
TRANS         = (26, 0)
NWELL         = (31, 0)
NBULAY        = (32, 0)
NO_METAL_FILL = (160, 0)
CELL_OUTLINE  = (189, 4)

# ----------------------------------------------------------------------------
# Fill settings
# ----------------------------------------------------------------------------

# Metal fill is cut from the free area by slots on a grid whose pitch
# divides the tile, so that no fill shape crosses a tile edge. Metal2 takes
# slots of the least fill space: on the compact die the macros cover a third
# of the area, and with 1.2 um slots Metal2 stayed at 33% against its 35%
# minimum. Metal3 and Metal5 take 1.0 um slots, since 1.2 um left them at
# 35.7%, under a point above their minimum; more fill there would couple more
# into the clock tree, which the fill estimate holds under 3.0 ns.
#
# name          clearance  piece  slot  min width  min space  (um)
FILL = {
    "Metal1":    (0.42,      4.0,   1.2,  1.0,       0.42),
    "Metal2":    (0.42,      4.78,  0.42, 1.0,       0.42),
    "Metal3":    (0.42,      4.2,   1.0,  1.0,       0.42),
    "Metal4":    (0.42,      4.0,   1.2,  1.0,       0.42),
    "Metal5":    (0.42,      4.2,   1.0,  1.0,       0.42),
    "TopMetal1": (3.00,      10.0,  3.0,  5.0,       3.00),
}
TILE = 208.0
MANUFACTURING_GRID = 0.005

TRANS_SPACING = {"Metal1": 1.0, "Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 1.0,
                 "TopMetal1": 4.9}

# Activ fill is drawn as bars, which the free strips beside the rows and
# macros take better than squares. The width limit (AFil.a, 5.0 um) applies
# across a bar only, so a bar may run the length of its piece.
#
# clearance  max width  min width  min space  (um)
ACTIV_FILL = (1.10,      4.90,      1.00,      0.42)

# Activ fill keeps 0.42 um from Activ, 1.1 um from Cont and GatPoly, and
# 1.0 um from NWell, nBuLay and TRANS
ACTIV_SPACING = [((1, 0), 0.42), (ACTIV_MASK, 0.42), (CONT, 1.10), ((5, 0), 1.10),
                 (NWELL, 1.00), (NBULAY, 1.00), (TRANS, 1.00)]

# Floorplan halo of the SRAMs: rows stop this far from each macro. Metal fill
# stays out of the halo. Activ fill may enter it, but keeps the largest Activ
# fill clearance from the macro outline, because sign-off checks the macros
# as black boxes and cannot see what lies inside their edge.
MACRO_PREFIX = "RM_IHPSG13_"
HALO_X = 10.0
HALO_Y = 4.0
MACRO_ACTIV_MARGIN = 1.10

# No GatPoly fill is drawn: the cells and SRAMs alone hold about 24% against
# the 15% minimum, and GatPoly fill would only take free area from Activ fill.
# TopMetal2 belongs to the chip's power mesh over the whole block.

# ----------------------------------------------------------------------------
# Shared state of the worker processes
# ----------------------------------------------------------------------------

layout = None
top = None
die = None
macro_keepout = None
macro_outline = None
activ_from_base = False

# Fill stands further off the clock wires, whose coupling to it adds to the
# tree's insertion delay: CLOCK_SPACE beyond a wire of up to twice the
# layer's width
CLOCK_HALF_WIDTH = 0.25
CLOCK_SPACE = 0.8
clock_keepout = {}


def um(value):
    return int(round(value / layout.dbu))


def layer_index(pair):
    return layout.find_layer(pair[0], pair[1])


def shapes_in(pair, box, cells_only=False):
    region = db.Region()
    index = layer_index(pair)
    if index is None:
        return region
    iterator = top.begin_shapes_rec_touching(index, box)
    if cells_only:
        iterator.min_depth = 1
    region.insert(iterator)
    return region


# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

def counted_layers(name):
    layer, _ = DRAWN[name]
    pairs = [DRAWN[name], (layer, FILL_DATATYPE)]
    if name == "Activ":
        pairs.append(ACTIV_MASK)
    return pairs


def window_edges(length):
    starts = [STEP * k for k in range(int((length - WINDOW) // STEP) + 1)]
    if starts[-1] + WINDOW < length:
        starts.append(length - WINDOW)
    return starts


def piece_area(task):
    name, corners = task
    box = db.Box(*corners)
    region = db.Region()
    for pair in counted_layers(name):
        region += shapes_in(pair, box)
    if name.startswith("Metal") or name.startswith("TopMetal"):
        region -= shapes_in((DRAWN[name][0], SLIT_DATATYPE), box)
    return (region & db.Region(box)).area()


def measure(pool):
    # Areas are summed over the pieces of the die cut at every window edge
    width = die.width() * layout.dbu
    height = die.height() * layout.dbu
    x_starts = window_edges(width)
    y_starts = window_edges(height)
    x_cuts = sorted({um(x) for x in x_starts} | {um(x + WINDOW) for x in x_starts} | {0, die.right})
    y_cuts = sorted({um(y) for y in y_starts} | {um(y + WINDOW) for y in y_starts} | {0, die.top})

    pieces = [db.Box(x0, y0, x1, y1)
              for x0, x1 in zip(x_cuts, x_cuts[1:]) for y0, y1 in zip(y_cuts, y_cuts[1:])]
    tasks = [(name, (box.left, box.bottom, box.right, box.top)) for name in DENSITY_RULES for box in pieces]
    areas = dict(zip(tasks, pool.map(piece_area, tasks)))
    areas = {(name, db.Box(*corners)): area for (name, corners), area in areas.items()}

    result = {}
    for name in DENSITY_RULES:
        total = sum(areas[(name, box)] for box in pieces)
        densities = []
        for x in x_starts:
            for y in y_starts:
                window = db.Box(um(x), um(y), um(x + WINDOW), um(y + WINDOW))
                inside = sum(areas[(name, box)] for box in pieces if window.contains(box.p1) and window.contains(box.p2))
                densities.append(inside / window.area())
        result[name] = (total / die.area(), min(densities), max(densities))
    return result


def percent(value):
    return "" if value is None else f"{100 * value:.1f}"


def limits(low, high):
    if low is None and high is None:
        return "-"
    if high is None:
        return f">= {percent(low)}"
    return f"{percent(low)}-{percent(high)}"


def print_table(before, after):
    misses = 0
    print(f"{'layer':<10} {'global':>16} {'limits':>12} {'window min':>16} {'window max':>16} {'limits':>12}")
    print(f"{'':<10} {'before':>8}{'after':>8} {'':>12} {'before':>8}{'after':>8} {'before':>8}{'after':>8}")
    for name, (global_min, global_max, window_min, window_max) in DENSITY_RULES.items():
        old, new = before[name], after[name]
        flags = []
        if global_min is not None and new[0] < global_min:
            flags.append("global below")
        if global_max is not None and new[0] > global_max:
            flags.append("global above")
        if window_min is not None and new[1] < window_min:
            flags.append("window below")
        if window_max is not None and new[2] > window_max:
            flags.append("window above")
        misses += len(flags)
        print(f"{name:<10} {percent(old[0]):>8}{percent(new[0]):>8} {limits(global_min, global_max):>12} "
              f"{percent(old[1]):>8}{percent(new[1]):>8} {percent(old[2]):>8}{percent(new[2]):>8} "
              f"{limits(window_min, window_max):>12}  {', '.join(flags)}".rstrip())
    return misses


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def slot_grid(box, piece, slot):
    pitch = piece + slot
    grid = db.Region()
    count_x = int(round(box.width() * layout.dbu / pitch))
    count_y = int(round(box.height() * layout.dbu / pitch))
    for i in range(count_x):
        for j in range(count_y):
            x = box.left + um(i * pitch + slot / 2)
            y = box.bottom + um(j * pitch + slot / 2)
            grid.insert(db.Box(x, y, x + um(piece), y + um(piece)))
    return grid


def keepout(name, box):
    clearance = ACTIV_FILL[0] if name == "Activ" else FILL[name][0]
    margin = um(clearance) + 1
    reach = box.enlarged(margin, margin)
    blocked = db.Region()

    if name == "Activ":
        for pair, spacing in ACTIV_SPACING:
            blocked += shapes_in(pair, reach).sized(um(spacing))
        # Activ fill stays off every placed cell, fill cells included, since
        # the kit's fill cells carry Activ taps
        blocked += shapes_in(CELL_OUTLINE, reach, cells_only=True)
        blocked += shapes_in((1, FILL_DATATYPE), reach).sized(um(0.42))
        blocked += macro_outline.sized(um(MACRO_ACTIV_MARGIN))
    else:
        layer = DRAWN[name][0]
        blocked += shapes_in(DRAWN[name], reach).sized(um(clearance))
        blocked += shapes_in((layer, FILL_DATATYPE), reach).sized(um(clearance))
        blocked += shapes_in((layer, SLIT_DATATYPE), reach).sized(um(clearance))
        blocked += shapes_in(TRANS, reach).sized(um(TRANS_SPACING[name]))
        blocked += shapes_in(NO_METAL_FILL, reach)
        blocked += macro_keepout

    blocked += shapes_in((DRAWN[name][0], NOFILL_DATATYPE), reach)
    if name in clock_keepout:
        blocked += clock_keepout[name] & db.Region(reach)
    return blocked


def largest_rectangle(polygon, min_width):
    if polygon.is_box():
        box = polygon.bbox()
        return box if min(box.width(), box.height()) >= min_width else None

    # Each slab of the decomposition, stretched across the slabs beside it
    # that cover its full span
    best = None
    for mode, flip in ((db.Polygon.TD_htrapezoids, False), (db.Polygon.TD_vtrapezoids, True)):
        slabs = [part.bbox() for part in polygon.decompose_trapezoids(mode)]
        if flip:
            slabs = [db.Box(box.bottom, box.left, box.top, box.right) for box in slabs]
        for slab in slabs:
            low, high = slab.bottom, slab.top
            grown = True
            while grown:
                grown = False
                for other in slabs:
                    if other.left <= slab.left and other.right >= slab.right:
                        if other.bottom == high:
                            high, grown = other.top, True
                        elif other.top == low:
                            low, grown = other.bottom, True
            box = db.Box(slab.left, low, slab.right, high)
            if flip:
                box = db.Box(box.bottom, box.left, box.top, box.right)
            if min(box.width(), box.height()) < min_width:
                continue
            key = (box.area(), -box.left, -box.bottom, box.width())
            if best is None or key > best[0]:
                best = (key, box)
    return best[1] if best else None


def distance(first, second):
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return (dx * dx + dy * dy) ** 0.5


def bars(rectangle, max_width, min_space):
    # Cut across the short side into bars no wider than the limit, which
    # differ by at most one grid step
    grid = um(MANUFACTURING_GRID)
    across = min(rectangle.width(), rectangle.height())
    count = -(-(across + min_space) // (max_width + min_space))
    steps = (across - (count - 1) * min_space) // grid
    result = []
    low = 0
    for k in range(count):
        high = low + (steps // count + (1 if k < steps % count else 0)) * grid
        if rectangle.width() <= rectangle.height():
            result.append(db.Box(rectangle.left + low, rectangle.bottom, rectangle.left + high, rectangle.top))
        else:
            result.append(db.Box(rectangle.left, rectangle.bottom + low, rectangle.right, rectangle.bottom + high))
        low = high + min_space
    return result


def activ_fill(box):
    clearance, max_width, min_width, min_space = (um(value) for value in ACTIV_FILL)

    # Half the fill space is kept from every tile edge, so that bars of
    # neighbouring tiles stay a full space apart
    inner = box.enlarged(-(min_space // 2), -(min_space // 2))
    free = db.Region(die.enlarged(-clearance, -clearance)) & db.Region(inner)
    free -= keepout("Activ", box)

    # The largest rectangle of a piece is filled first, and the rest of the
    # piece, less that rectangle and its space, goes back on the list
    kept = []
    pending = sorted(free.each_merged(), key=lambda item: (item.bbox().left, item.bbox().bottom), reverse=True)
    while pending:
        polygon = pending.pop()
        rectangle = largest_rectangle(polygon, min_width)
        if rectangle is None:
            continue
        kept += bars(rectangle, max_width, min_space)
        rest = db.Region(polygon) - db.Region(rectangle).sized(min_space)
        rest = rest.sized(-(min_width // 2)).sized(min_width // 2)
        parts = sorted(rest.each_merged(), key=lambda item: (item.bbox().left, item.bbox().bottom), reverse=True)
        pending += parts
    return sorted((item.left, item.bottom, item.right, item.top) for item in kept)


def fill_tile(corners):
    box = db.Box(*corners)
    shapes = {}
    for name, (clearance, piece, slot, min_width, min_space) in FILL.items():
        free = db.Region(die.enlarged(-um(clearance), -um(clearance))) & db.Region(box)
        free -= keepout(name, box)

        # One rectangle for each piece that the slots leave, since a polygon
        # cut from the free area can hold necks and notches under the rules
        pitch = um(piece + slot)
        cells = {}
        for polygon in (free & slot_grid(box, piece, slot)).each_merged():
            rectangle = largest_rectangle(polygon, um(min_width))
            if rectangle is None:
                continue
            center = rectangle.center()
            cells.setdefault((center.x // pitch, center.y // pitch), []).append(rectangle)

        # Pieces in separate slot cells are a slot apart; within a cell a
        # smaller piece too close to a larger one is dropped
        kept = []
        for rectangles in cells.values():
            rectangles.sort(key=lambda item: (-item.area(), item.left, item.bottom))
            chosen = []
            for rectangle in rectangles:
                if all(distance(rectangle, other) >= um(min_space) for other in chosen):
                    chosen.append(rectangle)
            kept += chosen
        shapes[name] = sorted((item.left, item.bottom, item.right, item.top) for item in kept)
    shapes["Activ"] = [] if activ_from_base else activ_fill(box)
    return shapes


def tiles():
    size = um(TILE)
    return [(x, y, min(x + size, die.right), min(y + size, die.top))
            for y in range(die.bottom, die.top, size) for x in range(die.left, die.right, size)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load(path):
    global layout, top, die, macro_keepout, macro_outline
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return f"{len(tops)} top cells"
    top = tops[0]
    die = top.bbox()
    macros = [instance for instance in top.each_inst()
              if layout.cell(instance.cell_index).name.startswith(MACRO_PREFIX)]
    macro_outline = db.Region([instance.bbox() for instance in macros])
    macro_outline.merge()
    macro_keepout = db.Region([instance.bbox().enlarged(um(HALO_X), um(HALO_Y)) for instance in macros])
    macro_keepout.merge()
    return None


def clock_wires(path):
    """Regions about the routed wires of the clock nets of a DEF, by layer."""
    regions = {}
    scale = None
    reach = um(CLOCK_HALF_WIDTH + CLOCK_SPACE)
    in_nets = clock = False
    layer = None
    last = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = 1.0 / float(words[3].rstrip(";"))
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                clock = "USE" in words and words[words.index("USE") + 1] == "CLOCK"
                layer = last = None
            if not clock:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1] if words[index + 1] in FILL else None
                    last = None
                    index += 2
                    continue
                if word in ("RECT", "VIRTUAL"):
                    index = words.index(")", index) + 1
                    continue
                if word == "(" and layer is not None:
                    x, y = words[index + 1], words[index + 2]
                    point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                    if last is not None:
                        box = db.Box(um(min(last[0], point[0]) * scale), um(min(last[1], point[1]) * scale),
                                     um(max(last[0], point[0]) * scale), um(max(last[1], point[1]) * scale))
                        regions.setdefault(layer, db.Region()).insert(box.enlarged(reach, reach))
                    last = point
                    index = words.index(")", index) + 1
                    continue
                index += 1
    if scale is None:
        raise ValueError(f"{path} gives no DEF units")
    for region in regions.values():
        region.merge()
    return regions


def main():
    parser = argparse.ArgumentParser(description="Add metal and Activ fill to the top cell of a routed GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--base", help="filled GDS of the base layout, whose Activ fill is kept as it is, "
                                       "so that a metal ECO draws metal fill only")
    parser.add_argument("--clock-def", help="routed DEF whose clock nets keep the fill further off")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        print(f"fill_gds: FAIL: {args.gds} does not exist")
        return 1

    start = time.time()
    problem = load(args.gds)
    if problem:
        print(f"fill_gds: FAIL: {args.gds} has {problem}")
        return 1
    print(f"fill_gds: read {args.gds}: top cell {top.name}, {die.width() * layout.dbu:.2f} x "
          f"{die.height() * layout.dbu:.2f} um")

    # Clock wires keep the fill off by more than the rule's space
    global clock_keepout
    if args.clock_def:
        if not Path(args.clock_def).is_file():
            print(f"fill_gds: FAIL: {args.clock_def} does not exist")
            return 1
        try:
            clock_keepout = clock_wires(args.clock_def)
        except ValueError as error:
            print(f"fill_gds: FAIL: {error}")
            return 1
        if not clock_keepout:
            print(f"fill_gds: FAIL: {args.clock_def} has no routed clock net on a filled layer")
            return 1
        print("fill_gds: clock keep-out on " + ", ".join(f"{name} {region.count()} shapes"
                                                        for name, region in sorted(clock_keepout.items())))

    # A metal ECO keeps the base's Activ fill shape for shape
    global activ_from_base
    base_activ = []
    if args.base:
        if not Path(args.base).is_file():
            print(f"fill_gds: FAIL: {args.base} does not exist")
            return 1
        base = db.Layout()
        base.read(args.base)
        if len(base.top_cells()) != 1 or base.top_cells()[0].name != top.name:
            print(f"fill_gds: FAIL: {args.base} has no single top cell {top.name}")
            return 1
        if base.dbu != layout.dbu:
            print(f"fill_gds: FAIL: {args.base} has another database unit")
            return 1
        layer = base.find_layer(DRAWN["Activ"][0], FILL_DATATYPE)
        if layer is None:
            print(f"fill_gds: FAIL: {args.base} has no Activ fill")
            return 1
        base_shapes = list(base.top_cells()[0].shapes(layer).each())
        base_activ = [shape.box for shape in base_shapes if shape.is_box()]
        if not base_activ or len(base_activ) != len(base_shapes):
            print(f"fill_gds: FAIL: {args.base} has {len(base_shapes) - len(base_activ)} Activ fill shapes "
                  f"that are not boxes, or none")
            return 1
        activ_from_base = True

    # Workers are forked, so they share the layout read above
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        before = measure(pool)
        results = pool.map(fill_tile, tiles(), chunksize=1)

    counts = {}
    for name in ["Activ"] + list(FILL):
        target = top.shapes(layout.layer(DRAWN[name][0], FILL_DATATYPE))
        for shapes in results:
            for corners in shapes[name]:
                target.insert(db.Box(*corners))
        counts[name] = sum(len(shapes[name]) for shapes in results)
    if activ_from_base:
        target = top.shapes(layout.layer(DRAWN["Activ"][0], FILL_DATATYPE))
        for box in base_activ:
            target.insert(box)
        counts["Activ"] = len(base_activ)
    print("fill_gds: fill shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    with context.Pool(args.threads) as pool:
        after = measure(pool)

    # Timestamps and context cells are left out, so the same input gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(args.out, options)

    misses = print_table(before, after)
    print(f"fill_gds: wrote {args.out} in {time.time() - start:.0f} s; "
          f"{misses} density limits missed after fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
