"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--library", help="GDS library name; the top cell's name by default")
    args = parser.parse_args()

    # The technology's DEF layer map, with the LEF files named here
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells drawn from LEF are emptied and filled from the cell libraries'
    # GDS. Via cells and the top keep what the DEF gave them.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            placed.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # A cell without a drawn layout stays empty only where that is allowed
    empty = [
        cell.name for cell in layout.each_cell()
        if cell.name in placed and cell.is_empty() and cell.child_instances() == 0
    ]
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in sorted(empty):
        print(f"empty cell: {name}{'' if name in missing else ' (allowed)'}")
    if missing:
        print(f"error: {len(missing)} cells have no layout", file=sys.stderr)
        return 1

    # Unplaced library cells are dropped, so the file holds only this design
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    # No time of writing in the headers, so that two builds of one layout give the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.gds2_libname = args.library or top.name
    layout.write(args.out, save)
    print(f"wrote {args.out}: top {top.name}, {len(placed)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
