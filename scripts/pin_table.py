"""Pin table of the routed block for the integration notes."""

import argparse
import os
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("Samples", r"smp_"),
    ("LLR stream", r"llr_"),
    ("AHB-Lite", r"h|irq$"),
    ("Core clock and reset", r"core_"),
    ("Test", r"scan_"),
]


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"no units, die area or pin section in {path}")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for record in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = record.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        use = re.search(r"\+ USE (\S+)", record)
        shapes = []
        for port in record.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                fail(f"pin {name} has a port without a place")
            if place.group(3) != "N":
                fail(f"pin {name} is turned {place.group(3)}, and only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in box)
                shapes.append((layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        fail(f"read {len(pins)} pins, the DEF declares {section.group(1)}")
    return die, pins


def edge(shape, die):
    layer, x1, y1, x2, y2 = shape
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    side = min(gaps, key=gaps.get)
    if gaps[side] > 0.001:
        fail(f"a pin shape on {layer} at ({x1}, {y1}) does not touch the die edge")
    along = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
    return side, along


def interface(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    fail(f"pin {name} belongs to no interface")


def signal_rows(die, pins):
    buses = defaultdict(dict)
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses[base][bit] = pin
    rows = []
    for base, bits in buses.items():
        first = bits[min(bits, key=lambda bit: -1 if bit is None else bit)]
        layer = first["shapes"][0][0]
        side, _ = edge(first["shapes"][0], die)
        places = {}
        for bit, pin in bits.items():
            pin_side, along = edge(pin["shapes"][0], die)
            if pin_side != side or pin["shapes"][0][0] != layer:
                fail(f"{base} is split over edges or layers")
            places[bit] = along
        if None in bits:
            label = base
            position = f"{places[None]:.3f}"
            pitch = ""
        else:
            low, high = min(bits), max(bits)
            label = f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
            position = f"{places[low]:.3f} (bit {low}) to {places[high]:.3f} (bit {high})"
            steps = {round(abs(places[bit + 1] - places[bit]), 3) for bit in range(low, high) if bit + 1 in places}
            pitch = f"{steps.pop():.2f}" if len(steps) == 1 else "varies"
        _, x1, y1, x2, y2 = first["shapes"][0]
        size = f"{x2 - x1:.3f} x {y2 - y1:.3f}"
        order = [item[0] for item in INTERFACES].index(interface(base))
        rows.append((order, side, min(places.values()), interface(base), label, first["direction"].lower(),
                     side, layer, size, position, pitch))
    rows.sort()
    return [row[3:] for row in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        ys = sorted((shape[2] + shape[4]) / 2 for shape in pin["shapes"])
        widths = {round(shape[4] - shape[2], 3) for shape in pin["shapes"]}
        steps = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        x1 = min(shape[1] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        rows.append((pin["name"], pin["use"].lower(), ", ".join(layers), str(len(ys)),
                     ", ".join(f"{width:.2f}" for width in sorted(widths)),
                     ", ".join(f"{step:.2f}" for step in sorted(steps)) or "",
                     f"{ys[0]:.3f} to {ys[-1]:.3f}", f"{x1:.3f} to {x2:.3f}"))
    if not rows:
        fail("no supply pins")
    return rows


def project_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    full = os.path.abspath(path)
    if os.path.commonpath([root, full]) != root:
        return path
    return os.path.relpath(full, root)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_file}")
    die, pins = read_pins(args.def_file)
    signals = signal_rows(die, pins)
    supplies = supply_rows(pins)
    print(f"pin_table: {len(pins)} pins, {len(signals)} signal rows, {len(supplies)} supply rows")

    command = f"python3 scripts/pin_table.py --def {project_path(args.def_file)} --out {project_path(args.out)}"
    text = (
        f".. Generated by scripts/pin_table.py from the routed DEF, with\n   {command}\n   Run it again rather than edit this file.\n\n"
        f"Die: {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, origin at the south-west corner.\n\n"
        + "Centres are given in y on the west and east edges and in x on the north and south edges.\n\n"
        + list_table("Signal pins", ("Interface", "Ports", "Direction", "Edge", "Layer", "Shape, x by y (um)",
                                     "Centre along the edge (um)", "Pitch (um)"), signals)
        + "\n"
        + list_table("Supply pins", ("Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)",
                                     "Strap centres, y (um)", "Extent, x (um)"), supplies)
    )
    with open(args.out, "w") as channel:
        channel.write(text)
    print(f"pin_table: wrote {args.out}")


if __name__ == "__main__":
    main()
