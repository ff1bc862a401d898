#!/usr/bin/env python3
"""Base layers of a metal-only change against its start"""

import argparse
import sys

import klayout.db as db

# The change may draw mcon and met1 to met4 with their vias. Every cell
# instance must stay as it was, and li1 and licon, where the router could
# add a landing pad, must merge to the same mask.
CELL_PREFIX = "sky130_"
MERGED_LAYERS = {"licon": (66, 44), "li1": (67, 20)}
HELD_LAYERS = {"via4": (71, 44), "met5": (72, 20)}


def stop(message):
    print("eco_masks: FAIL %s" % message)
    sys.exit(1)


def instances(layout):
    top = layout.top_cell()
    found = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith(CELL_PREFIX):
            found.append((name, str(inst.trans)))
    return sorted(found)


def region(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the routed start")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            stop("cannot read %s: %s" % (path, error))
        layouts.append(layout)
    start, changed = layouts
    failed = 0

    # Compare the cell instances
    before = instances(start)
    after = instances(changed)
    if not before:
        stop("no cell instance in %s" % args.start)
    removed = len(set(before) - set(after))
    added = len(set(after) - set(before))
    passed = before == after
    print("%s cells: %d instances in the start, %d removed, %d added or moved" % (
        "PASS" if passed else "FAIL", len(before), removed, added))
    failed += not passed

    # Compare the merged masks
    for name, layer in list(MERGED_LAYERS.items()) + list(HELD_LAYERS.items()):
        a = region(start, layer)
        b = region(changed, layer)
        if a.is_empty():
            stop("no %s shapes in %s" % (name, args.start))
        difference = a ^ b
        passed = difference.is_empty()
        print("%s %s: %d polygons differ, %.4f um2" % (
            "PASS" if passed else "FAIL", name, difference.count(), difference.area() * start.dbu ** 2))
        failed += not passed

    if failed:
        print("eco_masks: FAIL, %d checks missed" % failed)
        return 1
    print("eco_masks: PASS, cells and the masks up to li1 are those of the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
