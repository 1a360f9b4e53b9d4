"""Streams a routed DEF to GDS, with the layouts of its cells and blocks merged in."""

import argparse
import re
import sys

import klayout.db as db


def read_def(path, technology, lefs):
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, and a via defined
    # in a LEF that is not found is dropped with only a warning.
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Cells stay empty placeholders here and take their layout from the GDS files.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(path, options)
    return layout


def merge(layout, path):
    options = db.LoadLayoutOptions()
    # A cell that an earlier file brought (the kit's cells inside a block) keeps
    # its first layout, and placeholders from the DEF take the file's.
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell or block layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    layout = read_def(args.def_file, technology, args.lef)
    design = layout.top_cell().name
    for path in args.gds:
        merge(layout, path)

    # library cells that the design does not place
    for cell in layout.top_cells():
        if cell.name != design:
            cell.prune_cell()

    missing = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds.py: no layout for {', '.join(sorted(missing))}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"gds.py: wrote {args.gds_file}, top cell {design}, {sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
