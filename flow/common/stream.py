"""Write a routed DEF as GDS, with the cells' layouts from the kit's GDS files."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF files")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # absolute LEF paths, since the technology file's own paths count from the DEF's folder and vias go missing
    # without a warning that stops anything
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layout_files = args.cells

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and layout.cell(index).name not in args.allow_empty)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # only the design's tree is written, without the libraries' unused cells
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # the same DEF must give the same bytes, so the library and cell records carry no date
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    output.write(args.output, save)
    print(f"stream: {args.output} with {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
