import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    # the reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # cells stay as empty placeholders, to be filled from the GDS files
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds merge: {len(tops)} top cells after reading the DEF")
    top = tops[0]

    # each cell is taken from the first file that holds it
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in extra:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    # no time stamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds merge: {top.name} with {layout.cells()} cells written to {args.out}")


if __name__ == "__main__":
    main()
