#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # DEF
    # The LEF files are named here, with full paths: the technology file
    # names its own relative to the DEF, and a DEF read from elsewhere would
    # lose its vias with only a warning. Every cell of the DEF starts empty
    # and takes its shapes from the cells' GDS below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR the DEF holds no cell {args.top}")
        return 1

    # CELL LAYOUTS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"ERROR {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    layers = [str(layout.get_info(index)) for index in layout.layer_indexes()]
    duplicates = sorted({name for name in layers if layers.count(name) > 1})
    if duplicates:
        print(f"ERROR layers read twice: {' '.join(duplicates)}")
        return 1

    # No dates in the library and structure records, so that the same DEF
    # always gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"wrote {args.output}: top {args.top}, {len(top.called_cells())} cells, {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
