import argparse
import os
import sys

import klayout.db as db

# sky130 layer numbers of the routing layers, whose pin shapes are copied from the pin datatype to the
# drawing datatype.
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # A missing LEF would leave its macros as empty boxes in the GDS, with a warning only.
    for path in args.lef + args.gds + [args.def_file, args.tech]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing input {path}")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.paths_relative_to_cwd = True
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # The DEF leaves each cell and macro as an empty outline, which its GDS fills in.
    for gds in args.gds:
        layout.read(gds)

    # The libraries bring every cell they hold. Those that the block does not use are dropped, so that the
    # block is the only top cell.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every instantiated cell must now have a layout; an empty one would stream as a hole in the block.
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    empty = [name for name in empty if not name.startswith("VIA")]
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # The block's own pins are drawn on the pin datatype only. A copy on the drawing datatype lets the wires of
    # the level above connect to them.
    copied = 0
    for name, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        region = db.Region(top.shapes(pins))
        top.shapes(drawing).insert(region)
        copied += region.count()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(list(top.each_inst()))} instances and {copied} pin shapes copied to "
          f"datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
