"""Stream a routed DEF to GDS with the platform's layer map, cells kept as instances."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LEF ABSTRACTS
    # The LEF paths are given in full, because the technology file's own count
    # from the DEF's folder. Cells are read as empty placeholders that the
    # layouts fill below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The LEF's pin shapes are taken out of every cell but the vias, so that a
    # macro without a layout stays an empty black box. Its pins beside its
    # supply straps would otherwise stand in the GDS as metal.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Library cells that the design does not use go.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0 and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"stream_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    # No time stamps, so that the same design always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream_gds: {top.name} with {len(list(top.called_cells()))} cells to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
