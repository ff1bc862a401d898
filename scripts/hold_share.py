#!/usr/bin/env python3
"""Hold share of the gated register banks on the workload"""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys

CORE_HZ = 75e6


def say(text):
    print(f"hold_share: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def read_netlist(path):
    """Cells of a flat netlist: name -> (cell, {pin: net})"""
    cells = {}
    start = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    pin = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = start.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(2).lstrip("\\"), match.group(1), {})
                continue
            match = pin.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
    return cells


def bank_of(name):
    """Unit and register of a flop instance, with its bit indices taken off"""
    name = name.split("$")[0]
    unit, _, register = name.rpartition(".")
    return unit or "top", re.sub(r"(\[\d+\])+$", "", register)


def run_workload(level, work, counts):
    """Build the bench with an enable counter in every clock gate and run the workload"""
    sources = os.path.join(work, "sources.f")
    rtl = sorted(f"rtl/{name}" for name in os.listdir("rtl") if name.endswith(".sv"))
    wrappers = ["rtl/sky130/mdet_clock_gate.sv", "rtl/sky130/mdet_clock_mux.sv", "rtl/sky130/mdet_sync.sv"]
    with open(sources, "w") as listing:
        for path in rtl + wrappers + [os.environ["SRAM_WRAPPER"], os.environ["SRAM_MODEL"],
                                      "tb/mdet_tb.sv", "tests/power/mdet_gate_count.sv"]:
            listing.write(path + "\n")
    defines = [f"define:{define}" for define in os.environ.get("RTL_DEFINES", "").split()]
    say(f"building the bench of {level} with gate counters in {work}")
    build = ["tools/simulate.sh", "build", "top=mdet_tb", f"out={work}", "cells=@tb/models/sky130_cells.f",
             *defines, "--", f"@{sources}"]
    if subprocess.run(build, stdout=open(os.path.join(work, "build.log"), "w"), stderr=subprocess.STDOUT).returncode:
        fail(f"the bench did not build, see {work}/build.log")
    case_set = os.environ["CASE_SET"]
    say(f"running the workload of case set {case_set}")
    with open(counts, "w") as log:
        result = subprocess.run([os.path.join(work, "mdet_tb"), "+test=workload", f"+set={case_set}",
                                 "+period_ns=13.333"], stdout=log, stderr=subprocess.STDOUT)
    text = open(counts).read()
    if result.returncode or "BENCH PASS" not in text:
        fail(f"the workload run did not pass, see {counts}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True,
                        help="sign-off folder of the released layout, with power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--synth", help="synthesized netlist of the present RTL (default build/LEVEL/synth.v)")
    parser.add_argument("--counts", help="log of a workload run with gate counters, instead of a new run")
    parser.add_argument("--leaf-flops", type=float, default=4.4,
                        help="flops a leaf clock gate drives on average (4.4 in the released layouts)")
    parser.add_argument("--kept", type=int, default=24, help="register banks of this many flops or more listed as kept")
    args = parser.parse_args()

    level = os.environ.get("LEVEL")
    if not level:
        fail("LEVEL is not set (make sets it)")
    build = os.environ.get("BUILD", f"build/{level}")
    synth = args.synth or f"{build}/synth.v"
    for path in (synth, f"{args.released}/power/instances.tsv", f"{args.released}/activity/activity.tcl"):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Released activity: changes a cycle of each flop output, and the flops clocked on every edge
    changes = {}
    free_running = set()
    pattern = re.compile(r'set "::so::activity\((.*)\.(Q|CLK)\)" \{(\S+) \S+\}')
    with open(f"{args.released}/activity/activity.tcl") as activity:
        for line in activity:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if match.group(2) == "Q":
                changes[name] = float(match.group(3)) / CORE_HZ
            elif float(match.group(3)) > 1.99 * CORE_HZ:
                free_running.add(name)

    # Released power: clock pin power of a free-running flop that holds, by cell, and the clock gates
    say(f"reading the released power of {args.released}")
    idle = collections.defaultdict(list)
    gate_power = []
    released_cells = set()
    with open(f"{args.released}/power/instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, _, _, total = line.rstrip("\n").split("\t")
            cell = cell.replace("sky130_fd_sc_hd__", "")
            if "sdlclkp" in cell:
                gate_power.append(float(total))
                released_cells.add(name)
            elif name in free_running and changes.get(name, 1.0) < 0.001:
                idle[cell].append(float(internal))
    clock_pin = {cell: statistics.median(values) for cell, values in idle.items()}
    if not gate_power or "sdfxtp_1" not in clock_pin:
        fail("the released power lists no clock gate or no holding flop")

    # Flops behind each clock gate of the present netlist
    say(f"reading {synth}")
    cells = read_netlist(synth)
    gates = {}
    for name, (cell, pins) in cells.items():
        if "sdlclkp" in cell or "slgcp" in cell:
            gates[pins["GCLK"]] = name.removesuffix(".u_cell")
    flops = collections.defaultdict(list)
    free = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if "df" in cell and "CLK" in pins:
            kind = "s" + cell.replace("sky130_fd_sc_hd__", "")
            if pins["CLK"] in gates:
                flops[gates[pins["CLK"]]].append(kind)
            else:
                free[bank_of(name)].append((name, kind))

    # Enable share of every gate on the workload
    work = os.path.join(build, "hold_share")
    os.makedirs(work, exist_ok=True)
    counts = args.counts or os.path.join(work, "workload.log")
    if not args.counts:
        run_workload(level, work, counts)
    loads = {}
    for line in open(counts):
        match = re.match(r"GATE (\S+)\.u_count (\d+) (\d+)", line)
        if match:
            name = re.sub(r"^mdet_tb\.dut\.", "", match.group(1))
            loads[name] = int(match.group(2)) / max(int(match.group(3)), 1)
    if not loads:
        fail(f"no gate counts in {counts}")

    # Leaf gates a flop costs in layout
    leaf_gate_w = statistics.mean(gate_power)
    say(f"clock pin power of an idle flop at tt: " +
        ", ".join(f"{cell} {watts * 1e6:.2f} uW" for cell, watts in sorted(clock_pin.items()) if cell in ("sdfxtp_1", "sdfrtp_1")))
    say(f"leaf clock gate {leaf_gate_w * 1e6:.2f} uW each, {len(gate_power)} in the released layout")

    # Gated banks
    rows = []
    for gclk, gate in gates.items():
        bank = flops.get(gate, [])
        if gate not in loads or not bank:
            continue
        share = loads[gate]
        pin_w = sum(clock_pin.get(kind, clock_pin["sdfxtp_1"]) for kind in bank)
        leaf_gates = max(1, round(len(bank) / args.leaf_flops))
        saving = pin_w * (1 - share) - leaf_gates * leaf_gate_w
        unit, _, name = gate.rpartition(".")
        state = "released" if f"{gate}.u_cell" in released_cells else "new"
        rows.append((unit, name, state, len(bank), share, saving, leaf_gates))
    rows.sort()
    print()
    print(f"{'unit':44s} {'gate':14s} {'state':8s} {'flops':>6s} {'load share':>10s} {'leaf gates':>10s} {'saving mW':>10s}")
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0])
    for unit, name, state, count, share, saving, leaf_gates in rows:
        print(f"{unit:44s} {name:14s} {state:8s} {count:6d} {share:10.4f} {leaf_gates:10d} {saving * 1e3:10.3f}")
        short = re.sub(r"\.g_\w+\[\d+\]$", "", unit)
        short = re.sub(r"\.u_bank\d$", ".u_bank*", short)
        key = (short, state)
        by_unit[key][0] += count
        by_unit[key][1] += saving
        by_unit[key][2] += 1
    print()
    print(f"{'unit':44s} {'state':8s} {'gates':>6s} {'flops':>6s} {'saving mW':>10s}")
    for (unit, state), (count, saving, gate_count) in sorted(by_unit.items(), key=lambda item: (item[0][1], -item[1][1])):
        print(f"{unit:44s} {state:8s} {gate_count:6d} {count:6d} {saving * 1e3:10.3f}")
    for state in ("new", "released"):
        chosen = [value for key, value in by_unit.items() if key[1] == state]
        print(f"{'total':44s} {state:8s} {sum(v[2] for v in chosen):6d} {sum(v[0] for v in chosen):6d} "
              f"{sum(v[1] for v in chosen) * 1e3:10.3f}")

    # Banks that keep their clock: the most changes a cycle of any bit is a floor on the load share
    print()
    print(f"kept banks of {args.kept} flops or more, load share at least the most changes a cycle of one bit")
    print(f"{'unit':44s} {'bank':28s} {'flops':>6s} {'load share':>10s} {'clock pins mW':>13s}")
    kept = []
    for (unit, name), members in free.items():
        if len(members) < args.kept:
            continue
        floor = max(changes.get(flop, 0.0) for flop, _ in members)
        pin_w = sum(clock_pin.get(kind, clock_pin["sdfxtp_1"]) for _, kind in members)
        kept.append((-pin_w, unit, name, len(members), floor))
    for pin_w, unit, name, count, floor in sorted(kept):
        print(f"{unit:44s} {name:28s} {count:6d} {floor:>10.3f} {-pin_w * 1e3:13.3f}")
    say("PASS")


if __name__ == "__main__":
    main()
