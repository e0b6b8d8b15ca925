import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="DEF layer to GDS layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--layouts", nargs="+", required=True, help="GDS of the cells and macros")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # LEF and layout paths are given in full: a technology file's paths would count from the
    # DEF's folder, and a missed LEF loses the vias with only a warning.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.layouts
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds.py: no cell {args.top} in {args.def_file}")

    # Every cell that the top places must have come with a layout of its own. Inside the SRAMs some
    # of the kit's own cells are empty, so only the top's children are held to it.
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).bbox().empty()
    )
    if empty:
        sys.exit(f"merge_gds.py: {len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

    # Vias of the routed nets are cells of their own; a design without any lost its LEF.
    if not any(layout.cell(index).name.startswith("VIA") or "via" in layout.cell(index).name.lower()
               for index in top.called_cells()):
        sys.exit("merge_gds.py: the layout has no via cells")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # No time stamps, so that the same layout always gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds, options)
    print(f"{args.gds}: {top.name}, {len(list(top.called_cells()))} cells below the top")


if __name__ == "__main__":
    main()
