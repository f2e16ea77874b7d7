#!/usr/bin/env python3
# ============================================================================
# fill_boxes.py
# Metal fill of a filled GDS as a list of boxes
# ============================================================================

import argparse
import sys

import klayout.db as db

# name         layer  (fill datatype 22)
METALS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
}
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description="Write the metal fill boxes of a GDS top cell, one a line.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"fill_boxes: FAIL: {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # Boxes in database units, which equal the DEF's (1 nm)
    if abs(layout.dbu - 0.001) > 1e-9:
        print(f"fill_boxes: FAIL: database unit {layout.dbu} um, 0.001 expected")
        return 1

    counts = {}
    with open(args.out, "w") as out:
        for name, layer in METALS.items():
            index = layout.find_layer(layer, FILL_DATATYPE)
            counts[name] = 0
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    print(f"fill_boxes: FAIL: {name} fill shape {shape} is not a box")
                    return 1
                box = shape.box
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1

    missing = [name for name, count in counts.items() if count == 0]
    print("fill_boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if missing:
        print(f"fill_boxes: FAIL: no fill on {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
