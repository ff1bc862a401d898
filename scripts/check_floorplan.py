#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "MACRO_MASTER", "CORE_UTILIZATION", "CORE_SIZE", "CORE_ASPECT_RATIO", "CORE_MARGIN", "MACRO_CHANNEL",
    "MACRO_HALO_BAND", "MACROS_PER_ROW", "REGION_DENSITY_MAX", "PLACE_UTILIZATION_MAX",
    "IO_PLACER_H", "IO_PLACER_V", "PINS_WEST", "PINS_EAST", "PINS_SOUTH_WEST",
    "PINS_NORTH_CHANNEL", "PINS_SOUTH_CHANNEL", "CLOCK_PIN_X", "POWER_NET", "GROUND_NET",
    "MAX_ROUTING_LAYER", "TOP_SUPPLY_LAYER", "SCAN_CHAINS", "SCAN_CLOCK_CHAIN",
    "SCAN_ENABLE_PORT", "SCAN_CLOCK_PORT", "SCAN_IN_PORT", "SCAN_OUT_PORT", "SCAN_EXCLUDE_CELLS",
    "BUFFER_MASTERS", "INVERTER_MASTERS", "CHANNEL_CELLS", "TIE_CELL", "TAP_CELL_NAME",
    "SPARE_PREFIX", "SPARE_GROUP_CELLS", "SPARE_BAND_GRID", "SPARE_WEST_GRID", "SPARE_CONTROL_GROUPS",
    "kit_lib_prefix", "kit_tech_lef", "kit_cell_lef", "kit_macro_lef",
]
SPARE_OUTPUTS = {"Q", "Q_N", "X", "Y", "HI", "LO"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
UTILIZATION_TOLERANCE = 1.0
SIZE_TOLERANCE = 0.001
ASPECT_TOLERANCE = 0.10


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def read_settings(kit, settings):
    """Evaluate the settings files in Tcl, in their order, after the kit's views list."""
    script = f"source {{{kit}}}\n"
    for path in settings:
        script += f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f"puts \"{name} [join ${name}]\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, *value = line.split()
        values[name] = value
    return values


def one(values, name):
    return values[name][0]


def read_lef(paths):
    """Size, class and pins of each macro in the LEF files."""
    masters = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        layers += re.findall(r"^LAYER (\S+)\s+TYPE ROUTING", text, re.M)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": set(re.findall(r"^\s*PIN (\S+)", body, re.M)),
            }
    return masters, layers


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, cells, pins, regions, blockages, supply shapes and nets of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, count_y))
    design["cells"] = {}
    section = section_text(text, "COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        region = re.search(r"\+ REGION (\S+)", rest)
        design["cells"][plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }
    design["pins"] = {}
    section = section_text(text, "PINS")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        design["pins"].setdefault(plain(name), []).append({
            "net": plain(net),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    design["regions"] = {}
    for match in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section_text(text, "REGIONS"), re.M):
        design["regions"][match.group(1)] = [int(v) / units for v in match.groups()[1:]]
    design["blockages"] = []
    for match in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section_text(text, "BLOCKAGES")):
        design["blockages"].append([int(v) / units for v in match.groups()])
    special = section_text(text, "SPECIALNETS")
    design["special_nets"] = set(plain(n) for n in re.findall(r"^\s*- (\S+)", special, re.M))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", special))
    design["nets"] = {}
    design["net_layers"] = set()
    section = section_text(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        design["nets"][plain(name)] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) ", body))
    return design


def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Floorplan:
    """Core, macro rows, channels, halos and band of a placed design."""

    def __init__(self, design, masters, settings):
        rows = design["rows"]
        self.core = [min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[1] for r in rows) + self.row_height(design, masters)]
        macro = one(settings, "MACRO_MASTER")
        self.macro_width = masters[macro]["width"]
        self.macro_height = masters[macro]["height"]
        self.macros = {n: c for n, c in design["cells"].items() if c["master"] == macro}
        middle = (self.core[1] + self.core[3]) / 2
        boxes = {n: self.box(c) for n, c in self.macros.items()}
        self.north = sorted((b for b in boxes.values() if b[1] > middle), key=lambda b: b[0])
        self.south = sorted((b for b in boxes.values() if b[1] <= middle), key=lambda b: b[0])
        self.boxes = boxes
        self.blockages = design["blockages"]
        halo = float(one(settings, "MACRO_HALO_BAND"))
        self.halos = [[b[0], b[1] - halo, b[2], b[1]] for b in self.north]
        self.halos += [[b[0], b[3], b[2], b[3] + halo] for b in self.south]
        self.channels = []
        for row in (self.north, self.south):
            for left, right in zip(row, row[1:]):
                self.channels.append([left[2], row[0][1], right[0], row[0][3]])
        self.band = [self.north[0][0] if self.north else self.core[0],
                     max(b[3] for b in self.south) + halo if self.south else self.core[1],
                     self.core[2],
                     min(b[1] for b in self.north) - halo if self.north else self.core[3]]

    @staticmethod
    def row_height(design, masters):
        ys = sorted(set(r[1] for r in design["rows"]))
        steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
        return min(steps) if steps else 0.0

    def box(self, cell):
        if cell["orient"] in ("E", "W", "FE", "FW"):
            return [cell["x"], cell["y"], cell["x"] + self.macro_height, cell["y"] + self.macro_width]
        return [cell["x"], cell["y"], cell["x"] + self.macro_width, cell["y"] + self.macro_height]

    def closed_area(self):
        macros = sum((b[2] - b[0]) * (b[3] - b[1]) for b in self.boxes.values())
        halos = sum((h[2] - h[0]) * (h[3] - h[1]) for h in self.halos)
        channels = sum((c[2] - c[0]) * (c[3] - c[1]) for c in self.channels)
        return macros + halos + channels


def cell_box(cell, masters):
    master = masters[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        return [cell["x"], cell["y"], cell["x"] + master["height"], cell["y"] + master["width"]]
    return [cell["x"], cell["y"], cell["x"] + master["width"], cell["y"] + master["height"]]


def standard_cells(design, masters, physical, placed=True):
    """Standard cells, with or without taps and fill."""
    found = {}
    for name, cell in design["cells"].items():
        kind = masters[cell["master"]]["class"]
        if kind.startswith("BLOCK") or (placed and cell["x"] is None):
            continue
        if not physical and (kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER")):
            continue
        found[name] = cell
    return found


def check_outline(check, settings, floorplan, design, masters, plan):
    die = design["die"]
    core = floorplan.core
    margin = float(one(settings, "CORE_MARGIN"))
    gaps = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    step = Floorplan.row_height(design, masters)
    check.report(all(margin <= g < margin + step for g in gaps), "die margin",
                 "core to die %s um, %.0f um wanted, rows only inside the core" % (" ".join("%.2f" % g for g in gaps), margin))
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    wanted = float(one(settings, "CORE_ASPECT_RATIO"))
    check.report(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted, "aspect ratio",
                 "core %.2f x %.2f um, height over width %.3f, %.3f wanted" % (width, height, aspect, wanted))
    cells = standard_cells(plan, masters, physical=False, placed=False)
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    open_area = width * height - floorplan.closed_area()
    utilization = 100.0 * area / open_area
    wanted = float(one(settings, "CORE_UTILIZATION"))
    size = settings["CORE_SIZE"]
    if size:
        # A level that keeps another level's outline is held to that core, and its utilization follows from it.
        kept = [float(v) for v in size if re.fullmatch(r"\d+(\.\d*)?", v)]
        same = len(size) == len(kept) == 2 and abs(width - kept[0]) <= SIZE_TOLERANCE and abs(height - kept[1]) <= SIZE_TOLERANCE
        check.report(same, "core size", "core %.2f x %.2f um, CORE_SIZE %s um wanted" % (width, height, " x ".join(size)))
        check.note("floorplan utilization", "%.0f um2 of cells over %.0f um2 open to them in the kept core: %.1f%%, not held to %.0f%%"
                   % (area, open_area, utilization, wanted))
    else:
        check.report(abs(utilization - wanted) <= UTILIZATION_TOLERANCE, "floorplan utilization",
                     "%.0f um2 of cells over %.0f um2 open to them: %.1f%%, %.0f%% wanted" % (area, open_area, utilization, wanted))
    cells = standard_cells(design, masters, physical=True)
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    utilization = area / open_area
    limit = float(one(settings, "PLACE_UTILIZATION_MAX"))
    check.report(utilization <= limit, "placed utilization",
                 "%.0f um2 of cells and taps: %.1f%%, at most %.0f%%" % (area, 100 * utilization, 100 * limit))
    outside = [n for n, c in cells.items() if not inside(cell_box(c, masters), core)]
    check.report(not outside, "cells inside the core", "%d outside%s" % (len(outside), example(outside)))


def inside(box, outer, slack=1e-6):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def example(names):
    return ", such as " + ", ".join(names[:3]) if names else ""


def check_macros(check, settings, floorplan):
    per_row = int(one(settings, "MACROS_PER_ROW"))
    check.report(len(floorplan.north) == per_row and len(floorplan.south) == per_row, "macro count",
                 "%d north, %d south, %d per row wanted" % (len(floorplan.north), len(floorplan.south), per_row))
    core = floorplan.core
    wrong = []
    for name, cell in floorplan.macros.items():
        box = floorplan.boxes[name]
        north = box in floorplan.north
        wanted = "N" if north else "FS"
        flush = abs(box[3] - core[3]) < 1e-3 if north else abs(box[1] - core[1]) < 1e-3
        if cell["orient"] != wanted or not flush or cell["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{name} {cell['orient']} {cell['status']}")
    check.report(not wrong, "macro orientation and rows",
                 "north R0 flush with the top, south MX flush with the bottom, fixed" + ("; wrong: " + "; ".join(wrong) if wrong else ""))
    east = [row[-1][2] for row in (floorplan.north, floorplan.south) if row]
    check.report(all(abs(x - core[2]) < 1e-3 for x in east), "macros aligned east",
                 "east edges %s, core edge %.2f" % (" ".join("%.2f" % x for x in east), core[2]))
    channel = float(one(settings, "MACRO_CHANNEL"))
    widths = [c[2] - c[0] for c in floorplan.channels]
    check.report(widths and all(channel <= w <= channel + 1.0 for w in widths), "macro channels",
                 "%s um, %.0f um wanted" % (" ".join("%.2f" % w for w in widths), channel))
    covered = [c for c in floorplan.channels if any(overlap(c, b) >= 0.99 * (c[2] - c[0]) * (c[3] - c[1]) for b in floorplan.blockages)]
    check.report(len(covered) == len(floorplan.channels), "channel blockages",
                 "%d of %d channels under a placement blockage" % (len(covered), len(floorplan.channels)))


def check_keepouts(check, settings, floorplan, design, masters):
    cells = standard_cells(design, masters, physical=False)
    allowed = settings["BUFFER_MASTERS"] + settings["INVERTER_MASTERS"] + [one(settings, "TIE_CELL")]
    in_halo = []
    in_channel = []
    on_macro = []
    for name, cell in cells.items():
        box = cell_box(cell, masters)
        if any(overlap(box, h) > 0 for h in floorplan.halos):
            in_halo.append(name)
        if any(overlap(box, m) > 0 for m in floorplan.boxes.values()):
            on_macro.append(name)
        if any(overlap(box, c) > 0 for c in floorplan.channels) and not matches(cell["master"], allowed) \
                and not matches(name, settings["CHANNEL_CELLS"]):
            in_channel.append(name)
    check.report(not in_halo and not on_macro, "halos", "%d cells in halos, %d on macros%s" % (len(in_halo), len(on_macro), example(in_halo + on_macro)))
    check.report(not in_channel, "channels", "%d logic cells in channels%s" % (len(in_channel), example(in_channel)))


def check_regions(check, settings, floorplan, design, masters, stage="placed"):
    cells = standard_cells(design, masters, physical=True)
    areas = dict(design["regions"])
    areas["band"] = floorplan.band
    limit = float(one(settings, "REGION_DENSITY_MAX"))
    for name, box in areas.items():
        row_area = 0.0
        height = Floorplan.row_height(design, masters)
        for row in design["rows"]:
            row_area += overlap([row[0], row[1], row[2], row[1] + height * row[3]], box)
        area = 0.0
        for cell in cells.values():
            b = cell_box(cell, masters)
            cx, cy = (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                area += masters[cell["master"]]["width"] * masters[cell["master"]]["height"]
        density = area / row_area if row_area else 0.0
        check.report(density <= limit, f"density {name} {stage}", "%.0f um2 over %.0f um2 of rows: %.3f, at most %.2f" % (area, row_area, density, limit))
    for name, box in design["regions"].items():
        members = [n for n, c in cells.items() if c["region"] == name]
        strays = [n for n in members if not inside(cell_box(cells[n], masters), box)]
        check.report(members and not strays, f"region {name} members {stage}", "%d cells, %d outside its box%s" % (len(members), len(strays), example(strays)))


def check_pins(check, settings, floorplan, design):
    die = design["die"]
    core = floorplan.core
    band = floorplan.band
    regs = design["regions"].get("regs")
    west_end = regs[2] if regs else floorplan.south[0][0]
    middle = len(floorplan.north) // 2
    north_channel = (floorplan.north[middle - 1][2], floorplan.north[middle][0])
    if settings["CLOCK_PIN_X"]:
        # Pins at CLOCK_PIN_X stand within 10 um of it, and over no macro.
        x = float(one(settings, "CLOCK_PIN_X"))
        north_channel = (x - 10.0, x + 10.0)
        if any(b[0] - 1 < x < b[2] + 1 for b in floorplan.north):
            north_channel = (0.0, -1.0)
    south_channel = (floorplan.south[middle - 1][2], floorplan.south[middle][0])
    sides = {
        "PINS_WEST": ("left", lambda p: abs(p["x"] - die[0]) < 1 and band[1] <= p["y"] <= band[3]),
        "PINS_EAST": ("right", lambda p: abs(p["x"] - die[2]) < 1 and band[1] <= p["y"] <= band[3]),
        "PINS_SOUTH_WEST": ("bottom", lambda p: abs(p["y"] - die[1]) < 1 and core[0] <= p["x"] <= west_end),
        "PINS_NORTH_CHANNEL": ("top", lambda p: abs(p["y"] - die[3]) < 1 and north_channel[0] <= p["x"] <= north_channel[1]),
        "PINS_SOUTH_CHANNEL": ("bottom", lambda p: abs(p["y"] - die[1]) < 1 and south_channel[0] <= p["x"] <= south_channel[1]),
    }
    layers = {one(settings, "IO_PLACER_H"), one(settings, "IO_PLACER_V")}
    signal_pins = {n: s for n, s in design["pins"].items() if s[0]["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for key, (edge, rule) in sides.items():
        names = [n for n in signal_pins if matches(n, settings[key])]
        claimed.update(names)
        wrong = [n for n in names if not all(s["x"] is not None and rule(s) and s["layer"] in layers for s in signal_pins[n])]
        check.report(names and not wrong, f"pins {key.lower()[5:]}", "%d on the %s edge%s" % (len(names), edge, ("; misplaced: " + " ".join(wrong[:8])) if wrong else ""))
    loose = sorted(set(signal_pins) - claimed)
    check.report(not loose, "pins by interface", "%d ports in no interface%s" % (len(loose), example(loose)))


def check_layers(check, settings, design, layers):
    top = one(settings, "MAX_ROUTING_LAYER")
    supply = one(settings, "TOP_SUPPLY_LAYER")
    allowed = set(layers[: layers.index(top) + 1])
    check.report(top == "met4" and supply == "met5", "layer settings", f"signals up to {top}, supply on {supply}")
    signal_pins = [s for shapes in design["pins"].values() for s in shapes if s["use"] not in ("POWER", "GROUND")]
    high = sorted(set(s["layer"] for s in signal_pins) - allowed)
    check.report(not high, "signal pin layers", "layers used: %s" % " ".join(sorted(set(s["layer"] for s in signal_pins))))
    supply_pins = {s["net"]: s["layer"] for shapes in design["pins"].values() for s in shapes if s["use"] in ("POWER", "GROUND")}
    wanted = {one(settings, "POWER_NET"), one(settings, "GROUND_NET")}
    check.report(set(supply_pins) == wanted and set(supply_pins.values()) == {supply}, "supply pins",
                 "%s" % " ".join(f"{n} on {l}" for n, l in sorted(supply_pins.items())))
    check.report(design["special_nets"] <= wanted, "supply nets only in the grid", " ".join(sorted(design["special_nets"])))
    high = sorted(design["net_layers"] - allowed)
    check.report(not high, "signal wire layers", "layers above %s: %s" % (top, " ".join(high) or "none"))


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError(f"{path} has no title line")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "clock": words[4],
                           "length": int(words[5]), "cells": []})
        elif chains:
            chains[-1]["cells"].append(words[0])
        else:
            raise ValueError(f"{path}: cell before the first chain: {line}")
    return chains


def check_scan(check, settings, design, masters, chains):
    count = int(one(settings, "SCAN_CHAINS"))
    check.report(len(chains) == count and [c["index"] for c in chains] == list(range(count)), "scan chain count",
                 "%d chains, %d wanted" % (len(chains), count))
    lengths = [len(c["cells"]) for c in chains]
    check.report(all(len(c["cells"]) == c["length"] for c in chains), "scan chain listing", "lengths " + " ".join(map(str, lengths)))
    if not chains:
        return
    first = chains[0]["clock"] == one(settings, "SCAN_CLOCK_CHAIN")
    others = set(c["clock"] for c in chains[1:])
    check.report(first and len(others) == 1, "scan chain clocks",
                 "chain 0 on %s, the others on %s" % (chains[0]["clock"], " ".join(sorted(others))))
    rest = lengths[1:]
    check.report(rest and max(rest) - min(rest) <= 1, "scan chain balance", "chains 1 to %d hold %d to %d flops" % (len(rest), min(rest), max(rest)))

    pins_of = defaultdict(dict)
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            pins_of[owner][pin] = net
    port_net = {name: shapes[0]["net"] for name, shapes in design["pins"].items()}
    scan_masters = {m for m, v in masters.items() if "SCD" in v["pins"] and "SCE" in v["pins"]}
    scan_cells = {n for n, c in design["cells"].items() if c["master"] in scan_masters}
    listed = [n for c in chains for n in c["cells"]]
    check.report(len(listed) == len(set(listed)) and set(listed) == scan_cells, "every scan flop in one chain",
                 "%d listed, %d scan flops in the layout" % (len(listed), len(scan_cells)))
    plain_flops = [n for n, c in design["cells"].items()
                   if c["master"] not in scan_masters and "CLK" in masters[c["master"]]["pins"] and "Q" in masters[c["master"]]["pins"]
                   and "GCLK" not in masters[c["master"]]["pins"]]
    spare_flops = [n for n in plain_flops if n.startswith(one(settings, "SPARE_PREFIX") + "_")]
    unexcused = [n for n in plain_flops if not matches(n, settings["SCAN_EXCLUDE_CELLS"]) and n not in spare_flops]
    check.report(not unexcused, "flops outside the chains", "%d synchronizer flops, %d spare flops, %d others%s" % (
        len(plain_flops) - len(unexcused) - len(spare_flops), len(spare_flops), len(unexcused), example(unexcused)))
    spares_listed = [n for n in listed if n.startswith(one(settings, "SPARE_PREFIX") + "_")]
    check.report(not spares_listed, "no spare cell in a chain", "%d found%s" % (len(spares_listed), example(spares_listed)))
    synchronizers = [n for n in listed if matches(n, settings["SCAN_EXCLUDE_CELLS"])]
    check.report(not synchronizers, "no synchronizer in a chain", "%d found%s" % (len(synchronizers), example(synchronizers)))

    buffers = settings["BUFFER_MASTERS"]
    inverters = settings["INVERTER_MASTERS"]
    repeaters = buffers + inverters
    drivers = {}
    drivers_pin = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner in design["cells"] and pin in ("X", "Y", "Q", "Q_N", "LO", "HI", "GCLK"):
                drivers[net] = owner
                drivers_pin[net] = pin

    def origin(net):
        """Follow a net back through buffers and inverter pairs to its first other driver."""
        inversions = 0
        for _ in range(64):
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN":
                    return ("PIN", pin) if inversions % 2 == 0 else None
            driver = drivers.get(net)
            if driver is None:
                return None
            master = design["cells"][driver]["master"]
            if not matches(master, repeaters):
                return (driver, drivers_pin[net]) if inversions % 2 == 0 else None
            if matches(master, inverters):
                inversions += 1
            net = pins_of[driver].get("A")
        return None

    def source(net):
        found = origin(net)
        return found[1] if found and found[0] == "PIN" else None

    def reaches(net, port):
        """Follow a net forward through buffers to an output port."""
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for owner, pin in design["nets"].get(current, []):
                    if owner == "PIN" and pin == port:
                        return True
                    if owner in design["cells"] and pin == "A" and matches(design["cells"][owner]["master"], buffers):
                        following.append(pins_of[owner].get("X"))
            frontier = [n for n in following if n]
        return False

    broken = []
    for chain in chains:
        previous = None
        for position, name in enumerate(chain["cells"]):
            scd = pins_of[name].get("SCD")
            if position == 0:
                if source(scd) != chain["in"]:
                    broken.append(f"{chain['in']} -> {name}")
            elif scd is None or origin(scd) != (previous, "Q"):
                broken.append(f"{previous} -> {name}")
            previous = name
        if previous and not reaches(pins_of[previous].get("Q"), chain["out"]):
            broken.append(f"{previous} -> {chain['out']}")
    check.report(not broken, "scan chain wiring", "%d broken links%s" % (len(broken), example(broken)))
    def clock_root(net):
        """Follow a clock net back through gates, buffers and the scan clock mux to its port."""
        for _ in range(64):
            found = origin(net)
            if found is None:
                return None
            cell, pin = found
            if cell == "PIN":
                return pin
            pins = pins_of[cell]
            if pin == "GCLK":
                net = pins.get("CLK")
            elif {"A0", "A1", "S"} <= set(pins):
                roots = [clock_root(pins[p]) for p in ("A0", "A1")]
                roots = [r for r in roots if r and r != one(settings, "SCAN_CLOCK_PORT")]
                return roots[0] if len(roots) == 1 else None
            else:
                return None
        return None

    roots = {}
    mixed = []
    for chain in chains:
        found = set(clock_root(pins_of[n].get("CLK")) for n in chain["cells"])
        roots[chain["index"]] = " ".join(sorted(str(r) for r in found))
        if found != {chain["clock"]}:
            mixed.append(f"chain {chain['index']}: {roots[chain['index']]}")
    check.report(not mixed, "scan chains within one clock tree",
                 "traced roots " + ", ".join(f"{i}: {r}" for i, r in roots.items()) + ("; crossing: " + "; ".join(mixed) if mixed else ""))
    enable = one(settings, "SCAN_ENABLE_PORT")
    gates = [n for n, c in design["cells"].items() if {"GCLK", "SCE"} <= masters[c["master"]]["pins"]]
    loose = [n for n in sorted(scan_cells) + gates if source(pins_of[n].get("SCE")) != enable]
    check.report(not loose, "scan enable", "%d scan flops and %d clock gates, %d not on %s%s" % (len(scan_cells), len(gates), len(loose), enable, example(loose)))


def check_spares(check, settings, design, floorplan, masters):
    prefix = one(settings, "SPARE_PREFIX") + "_"
    mix = settings["SPARE_GROUP_CELLS"]
    mix = {one(settings, "kit_lib_prefix") + mix[i]: int(mix[i + 1]) for i in range(0, len(mix), 2)}
    mix[one(settings, "TIE_CELL")] = 1
    band = [int(v) for v in settings["SPARE_BAND_GRID"]]
    west = [int(v) for v in settings["SPARE_WEST_GRID"]]
    control = settings["SPARE_CONTROL_GROUPS"]
    wanted = band[0] * band[1] + west[0] * west[1] + sum(int(control[i + 1]) for i in range(0, len(control), 2))
    groups = defaultdict(lambda: defaultdict(int))
    for name, cell in design["cells"].items():
        match = re.match(re.escape(prefix) + r"g(\d+)_", name)
        if match:
            groups[int(match.group(1))][cell["master"]] += 1
    wrong = [g for g, cells in groups.items() if dict(cells) != mix]
    check.report(len(groups) == wanted and not wrong, "spare groups",
                 "%d groups of %d cells, %d wanted, %d with another mix%s" % (
                     len(groups), sum(mix.values()), wanted, len(wrong), example(["group %d" % g for g in wrong])))

    # Inputs on the group's tie, clocks on a tree, outputs open
    loose = []
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if not owner.startswith(prefix):
                continue
            group = owner.split("_")[1]
            tie_nets = {f"{prefix}{group}_lo", f"{prefix}{group}_hi"}
            if pin in SPARE_OUTPUTS and not owner.endswith("_tie"):
                loose.append(f"{owner}/{pin} drives {net}")
            elif pin == "CLK" and net in tie_nets:
                loose.append(f"{owner}/{pin} on its tie")
            elif pin not in SPARE_OUTPUTS and pin != "CLK" and net not in tie_nets:
                loose.append(f"{owner}/{pin} on {net}")
    connected = defaultdict(set)
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner.startswith(prefix):
                connected[owner].add(pin)
    for name, cell in design["cells"].items():
        if name.startswith(prefix) and not name.endswith("_tie"):
            inputs = masters[cell["master"]]["pins"] - SPARE_OUTPUTS - SUPPLY_PINS
            loose += [f"{name}/{pin} open" for pin in sorted(inputs - connected[name])]
    check.report(not loose, "spare pins", "%d pins open, off their tie, on a tie clock or driving a net%s" % (len(loose), example(loose)))

    # None in a halo, a channel or on a macro
    boxes = floorplan.halos + floorplan.channels + list(floorplan.boxes.values())
    blocked = []
    for name, cell in design["cells"].items():
        if name.startswith(prefix) and cell["x"] is not None:
            if any(box[0] <= cell["x"] < box[2] and box[1] <= cell["y"] < box[3] for box in boxes):
                blocked.append(name)
    check.report(not blocked, "spare keep-outs", "%d spare cells in halos, channels or on macros%s" % (len(blocked), example(blocked)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="views list of the kit set-up")
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings, read in the order given (repeat for the settings of a level)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--global-placed", help="DEF of the global placement, whose region densities are checked too")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="scan chain listing")
    args = parser.parse_args()

    print("check_floorplan: reading settings from %s, views and layouts" % ", ".join(args.settings))
    settings = read_settings(args.kit, args.settings)
    masters, layers = read_lef([one(settings, "kit_tech_lef"), one(settings, "kit_cell_lef"), one(settings, "kit_macro_lef")])
    plan = read_def(args.floorplan)
    design = read_def(args.placed)
    chains = read_chains(args.chains)
    floorplan = Floorplan(design, masters, settings)

    check = Check()
    check_outline(check, settings, floorplan, design, masters, plan)
    check_macros(check, settings, floorplan)
    check_keepouts(check, settings, floorplan, design, masters)
    if args.global_placed:
        check_regions(check, settings, floorplan, read_def(args.global_placed), masters, "global placement")
    check_regions(check, settings, floorplan, design, masters)
    check_pins(check, settings, floorplan, design)
    check_layers(check, settings, design, layers)
    check_scan(check, settings, design, masters, chains)
    check_spares(check, settings, design, floorplan, masters)

    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} checks missed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
