"""GDS merge of the final layout."""

import argparse
import os
import re
import sys

import klayout.db as db

# Metal layers whose pin shapes also go to the drawing datatype
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed and routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, in order")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro GDS")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the cell layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: {path}, {library.cells()} cells")

    # Read the DEF with the cells' own layout
    # The reader takes a relative LEF path from the DEF's folder, and a
    # macro whose LEF it misses is placed unmirrored, so every LEF path
    # is made absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Stop on shapes outside the die
    # A macro that the reader did not find in the LEF is placed without
    # its mirror and reaches below the die.
    with open(args.def_file) as channel:
        header = channel.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    if not units or not area:
        sys.exit(f"gds: no units or die area in {args.def_file}")
    scale = 1.0 / (int(units.group(1)) * layout.dbu)
    x1, y1, x2, y2 = (round(int(value) * scale) for value in area.groups())
    die = db.Box(x1, y1, x2, y2)
    if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
        sys.exit(f"gds: layout {top.bbox()} reaches outside the die {die}")

    # Stop on cells that have no layout
    empty = [
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
    ]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

    # Copy pin shapes to the drawing datatype
    # Wires at the next level up can stop short of a pin drawn only on
    # the pin datatype.
    copied = 0
    for number in PIN_LAYERS.values():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)
    print(f"gds: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")

    # Keep the top cell and what it calls
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.out)
    print(f"gds: wrote {args.out}, {len(list(top.each_child_cell()))} cells below {args.top}")


if __name__ == "__main__":
    main()
