#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.map, *args.lef, *args.gds]:
        if not Path(path).is_file():
            print(f"merge_gds: FAIL: {path} does not exist")
            return 1

    # Every cell comes from its own layout and none from its LEF abstract, so
    # a cell without a layout shows as an empty cell below
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(Path(path).resolve()) for path in args.gds]
    config.macro_resolution_mode = 2
    config.produce_lef_pins = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: FAIL: the DEF gives no cell {args.top}")
        return 1

    # Masters placed in the top cell must all carry shapes
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).bbox().empty()})
    if empty:
        print(f"merge_gds: FAIL: {len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")
        return 1

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    box = top.dbbox()
    print(f"merge_gds: wrote {args.out}: {top.child_instances()} instances, "
          f"{box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
