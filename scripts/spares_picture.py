#!/usr/bin/env python3
"""Placement picture with the spare cells marked"""

import argparse
import importlib.util
import os
import struct
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("check_floorplan", os.path.join(HERE, "check_floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

BACKGROUND = (0, 0, 0)
CELL = (110, 110, 110)
MACRO = (45, 45, 70)
OUTLINE = (200, 200, 200)
REGION = (90, 170, 230)
SPARE_CORE = (255, 70, 40)
SPARE_BUS = (255, 220, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files (technology, cells, macros)")
    parser.add_argument("--spares", required=True, help="spare cell list of the spare stage")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("spares_picture: reading %s" % args.def_path)
    masters, _ = floorplan.read_lef(args.lef)
    design = floorplan.read_def(args.def_path)
    spares = {}
    with open(args.spares) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7:
                print("spares_picture: FAIL, unparsed line in %s: %s" % (args.spares, line.strip()))
                return 1
            spares[words[0]] = words
    group_clock = {words[2]: words[5] for words in spares.values() if words[5] != "-"}
    missing = [name for name in spares if name not in design["cells"]]
    if not spares or missing:
        print("spares_picture: FAIL, %d spare cells listed, %d not in the layout" % (len(spares), len(missing)))
        return 1

    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, grow=0):
        bx0 = max(0, int((box[0] - x0) * scale) - grow)
        bx1 = min(width - 1, int((box[2] - x0) * scale) + grow)
        by0 = max(0, int((y1 - box[3]) * scale) - grow)
        by1 = min(height - 1, int((y1 - box[1]) * scale) + grow)
        for y in range(by0, by1 + 1):
            start = (y * width + bx0) * 3
            pixels[start:start + (bx1 - bx0 + 1) * 3] = bytes(colour) * (bx1 - bx0 + 1)

    def frame(box, colour):
        for edge in ([box[0], box[1], box[2], box[1]], [box[0], box[3], box[2], box[3]],
                     [box[0], box[1], box[0], box[3]], [box[2], box[1], box[2], box[3]]):
            fill(edge, colour)

    # Draw cells, macros and regions
    spare_boxes = []
    for name, cell in design["cells"].items():
        if cell["x"] is None or cell["master"] not in masters:
            continue
        master = masters[cell["master"]]
        box = [cell["x"], cell["y"], cell["x"] + master["width"], cell["y"] + master["height"]]
        if cell["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            box = [cell["x"], cell["y"], cell["x"] + master["height"], cell["y"] + master["width"]]
        if name in spares:
            spare_boxes.append((box, SPARE_BUS if group_clock.get(spares[name][2]) == "hclk" else SPARE_CORE))
        elif master["class"].startswith("BLOCK"):
            fill(box, MACRO)
            frame(box, OUTLINE)
        elif not master["class"].startswith("CORE WELLTAP") and not master["class"].startswith("CORE SPACER"):
            fill(box, CELL)
    for box in design["regions"].values():
        frame(box, REGION)
    frame(design["die"], OUTLINE)

    # Mark each spare cell a few pixels wide, so that a group shows
    for box, colour in spare_boxes:
        fill(box, colour, grow=2)

    write_png(args.out, width, height, pixels)
    print("spares_picture: %d spare cells marked, %s written" % (len(spare_boxes), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
