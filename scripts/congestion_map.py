#!/usr/bin/env python3
"""Routing congestion map"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

ADJUSTMENT = {"met1": 0.45, "met2": 0.35, "met3": 0.10, "met4": 0.10}


def fail(message):
    print(f"congestion_map: FAIL, {message}")
    sys.exit(1)


def read_layers(path):
    """Routing layers of the technology LEF: direction and pitch in um."""
    layers = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            name = match.group(1)
            layers[name] = {}
            continue
        if name is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
            name = None
            continue
        match = re.match(r"\s*DIRECTION\s+(\S+)\s*;", line)
        if match:
            layers[name]["direction"] = match.group(1).lower()
        match = re.match(r"\s*PITCH\s+([\d.]+)", line)
        if match:
            layers[name]["pitch"] = float(match.group(1))
    return {n: v for n, v in layers.items() if n in ADJUSTMENT and "pitch" in v}


def read_def(path):
    """Die, database units and macro boxes of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, die


def read_guides(path, units):
    """Guide boxes in um by net."""
    guides = {}
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            guides[net] = []
        elif len(words) == 5 and net is not None:
            x1, y1, x2, y2 = (int(v) / units for v in words[:4])
            guides[net].append((x1, y1, x2, y2, words[4]))
    if not guides:
        fail(f"no guides in {path}")
    return guides


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue at no use, green at half, yellow at full, red beyond."""
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 160, 80)), (1.0, (240, 220, 40)), (1.3, (220, 30, 30))]
    ratio = min(max(ratio, 0.0), stops[-1][0])
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if ratio <= b:
            t = (ratio - a) / (b - a)
            return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="routing guides written after global routing")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same stage")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--mouth", type=float, nargs=3, metavar=("X", "Y1", "Y2"),
                        help="a vertical line in um whose crossings are counted, such as the band's mouth")
    parser.add_argument("--png", required=True, help="picture to write")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    if len(layers) != len(ADJUSTMENT):
        fail(f"found only {sorted(layers)} of the routing layers in {args.tech_lef}")
    units, die = read_def(args.def_path)
    guides = read_guides(args.guides, units)
    print(f"congestion_map: {len(guides)} nets with guides, die {die[2]:.1f} x {die[3]:.1f} um")

    # Take the gcell from the narrowest guide box
    sizes = sorted({round(b[2] - b[0], 3) for boxes in guides.values() for b in boxes if b[2] > b[0]})
    gcell = sizes[0]
    columns = int(np.ceil((die[2] - die[0]) / gcell))
    rows = int(np.ceil((die[3] - die[1]) / gcell))

    # Count the edges between gcells that each net's guides cross, once a net and layer
    # The router counts its use on these edges, horizontal and vertical layers apart. Guides
    # are wider than the routes, around pins above all, so the shares overstate the use.
    usage = {"horizontal": np.zeros((rows, columns)), "vertical": np.zeros((rows, columns))}
    capacity = {"horizontal": 0.0, "vertical": 0.0}
    for name, layer in layers.items():
        capacity[layer["direction"]] += gcell / layer["pitch"] * (1.0 - ADJUSTMENT[name])
    for boxes in guides.values():
        edges = set()
        for x1, y1, x2, y2, layer in boxes:
            if layer not in layers:
                continue
            c1, c2 = int((x1 - die[0]) / gcell), int(np.ceil((x2 - die[0]) / gcell - 1e-6))
            r1, r2 = int((y1 - die[1]) / gcell), int(np.ceil((y2 - die[1]) / gcell - 1e-6))
            if layers[layer]["direction"] == "horizontal":
                edges.update((layer, "horizontal", r, c) for r in range(r1, r2) for c in range(c1, c2 - 1))
            else:
                edges.update((layer, "vertical", r, c) for r in range(r1, r2 - 1) for c in range(c1, c2))
        for direction in usage:
            cells = np.array([(r, c) for _, d, r, c in edges if d == direction], dtype=int).reshape(-1, 2)
            np.add.at(usage[direction], (cells[:, 0], cells[:, 1]), 1.0)
    ratio = np.maximum(usage["horizontal"] / capacity["horizontal"], usage["vertical"] / capacity["vertical"])
    total = sum(u.sum() for u in usage.values()) / (sum(capacity.values()) * rows * columns)
    print(f"congestion_map: gcell {gcell:.2f} um, {columns} x {rows} gcells, {capacity['horizontal']:.1f} horizontal "
          f"and {capacity['vertical']:.1f} vertical tracks an edge")
    for limit in (0.8, 1.0):
        share = 100.0 * np.count_nonzero(ratio > limit) / ratio.size
        print(f"congestion_map: {share:.1f}% of gcells with an edge over {100 * limit:.0f}% of its tracks")
    print(f"congestion_map: guides use {100.0 * total:.1f}% of the tracks of the die")

    # Count the nets across the line
    if args.mouth:
        x, y1, y2 = args.mouth
        crossing = {}
        for net, boxes in guides.items():
            for bx1, by1, bx2, by2, layer in boxes:
                if layer in layers and layers[layer]["direction"] == "horizontal" and bx1 < x < bx2 and by1 < y2 and by2 > y1:
                    crossing.setdefault(layer, set()).add(net)
        for name, layer in layers.items():
            if layer["direction"] != "horizontal":
                continue
            tracks = (y2 - y1) / layer["pitch"] * (1.0 - ADJUSTMENT[name])
            used = len(crossing.get(name, ()))
            print(f"congestion_map: mouth at x {x:.1f} um from y {y1:.1f} to {y2:.1f} um, {name}: {used} nets "
                  f"over {tracks:.0f} tracks ({100.0 * used / tracks:.0f}%)")
        nets = set().union(*crossing.values()) if crossing else set()
        print(f"congestion_map: {len(nets)} nets cross the mouth")

    # Draw north up
    rgb = np.zeros((rows, columns, 3), dtype=np.uint8)
    for r in range(rows):
        for c in range(columns):
            rgb[rows - 1 - r, c] = colour(ratio[r, c])
    scale = max(1, int(1600 / columns))
    write_png(args.png, np.kron(rgb, np.ones((scale, scale, 1), dtype=np.uint8)))
    print(f"congestion_map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
