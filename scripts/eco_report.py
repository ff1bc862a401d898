#!/usr/bin/env python3
"""Report of a metal-only ECO build."""

import argparse
import glob
import json
import os
import re
import sys

STEPS = ["patch", "synth", "diff", "map", "spares", "eco_metal", "gds", "masks", "test", "signoff"]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_report: FAIL no {path}")
    with open(path) as channel:
        return channel.read()


def corners(path):
    figures = {}
    for line in read(path).splitlines():
        match = re.match(r"timing \S+ (\S+)\s+setup WNS (\S+) TNS (\S+), hold WNS (\S+) TNS (\S+) ns", line)
        if match:
            figures[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if not figures:
        sys.exit(f"eco_report: FAIL no scene in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="ECO build folder")
    parser.add_argument("--signoff", help="sign-off output folder of the ECO")
    parser.add_argument("--views", help="hand-off views folder of the ECO")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()
    build = arguments.build
    lines = []

    # Logic change
    patch = json.loads(read(os.path.join(build, "patch.json")))
    lines += ["Logic change", ""]
    lines.append(f"changed registers: {', '.join(patch['changed'])}")
    lines.append(f"new registers: {', '.join(patch['new_registers']) or 'none'}")
    lines.append(f"patch: {patch['cone_cells']} cells of the new synthesis, {len(patch['inputs'])} cut nets")
    proofs = patch["cut_proofs"]
    lines.append(f"cut nets: {proofs['exhaustive']} proved by truth table, {proofs['simulation']} matched by "
                 f"simulation alone, {proofs['rejected']} candidates rejected")
    lines.append("")

    # Spare cells used
    lines += ["Spare cells", ""]
    lines += read(os.path.join(build, "spares_used.rpt")).rstrip().splitlines()
    lines.append("")

    # Cells and nets against the start
    changes = {}
    seconds = {}
    for line in read(os.path.join(build, "reports", "eco_metal_changes.rpt")).splitlines():
        match = re.match(r"(\w+) (\d+)$", line)
        if match:
            changes[match.group(1)] = int(match.group(2))
        match = re.match(r"seconds edit (\d+) route (\d+)", line)
        if match:
            seconds = {"edit": int(match.group(1)), "route": int(match.group(2))}
    missing = [key for key in ("added", "removed", "resized", "moved", "touched", "rerouted") if key not in changes]
    if missing or not seconds:
        sys.exit(f"eco_report: FAIL the change report lacks {', '.join(missing) or 'the seconds'}")
    lines += ["Cells and nets against the start", ""]
    lines.append(f"{'figure':16s} {'count':>7s}")
    for key in ("added", "removed", "resized", "moved", "touched", "rerouted"):
        label = {"touched": "nets reconnected", "rerouted": "nets rerouted"}.get(key, f"cells {key}")
        lines.append(f"{label:16s} {changes[key]:7d}")
    lines.append("")

    # Slack before and after
    before = corners(os.path.join(build, "reports", "eco_before.corners.rpt"))
    after = corners(os.path.join(build, "reports", "final.corners.rpt"))
    lines += ["Slack (ns), start against ECO", ""]
    lines.append(f"{'scene':12s} {'setup WNS':>19s} {'setup TNS':>19s} {'hold WNS':>19s} {'hold TNS':>19s}")
    for scene in before:
        if scene not in after:
            sys.exit(f"eco_report: FAIL scene {scene} is not timed after the ECO")
        cells = [f"{before[scene][k]:8.3f} -> {after[scene][k]:7.3f}" for k in range(4)]
        lines.append(f"{scene:12s} " + " ".join(f"{cell:>19s}" for cell in cells))
    lines.append("")

    lines += ["Slack (ns) at the edited register pins", ""]
    lines += read(os.path.join(build, "reports", "eco_metal_endpoints.rpt")).rstrip().splitlines()
    lines.append("")

    # Masks and directed test
    lines += ["Masks up to li1 and directed test", ""]
    for name in ("masks", "test"):
        text = read(os.path.join(build, "logs", f"{name}.log"))
        verdicts = [line for line in text.splitlines() if line.startswith(("eco_masks:", "PASS irq", "FAIL irq", "PASS ", "FAIL "))]
        if not verdicts:
            sys.exit(f"eco_report: FAIL no verdict in the {name} log")
        lines += verdicts
    lines.append("")

    # Run time
    lines += ["Run time", ""]
    lines.append(f"{'step':16s} {'seconds':>8s}")
    for step in STEPS:
        path = os.path.join(build, "times", step)
        if os.path.isfile(path):
            lines.append(f"{step:16s} {int(read(path)):8d}")
        elif step != "signoff":
            sys.exit(f"eco_report: FAIL no time of step {step}")
    lines.append(f"{'  of it: edits':16s} {seconds['edit']:8d}")
    lines.append(f"{'  of it: routing':16s} {seconds['route']:8d}")
    sessions = sorted(glob.glob(os.path.join(build, "times", "views_*")))
    if arguments.views and not sessions:
        sys.exit("eco_report: FAIL no time of the views sessions")
    if sessions:
        total = sum(int(read(path)) for path in sessions)
        lines.append(f"{'views':16s} {total:8d}")
        lines.append(f"{'  sessions':16s} {len(sessions):8d}")
    lines.append("")

    # Hand-off views
    if arguments.views:
        manifest = read(os.path.join(arguments.views, "manifest.txt")).splitlines()
        if not manifest:
            sys.exit(f"eco_report: FAIL the views manifest in {arguments.views} is empty")
        lines += [f"Hand-off views in {arguments.views}", ""]
        lines.append(f"{'view':28s} {'bytes':>12s}")
        for entry in manifest:
            match = re.match(r"(\d+) (\S+)$", entry)
            if not match:
                sys.exit(f"eco_report: FAIL unparsed line in the views manifest: {entry}")
            lines.append(f"{match.group(2):28s} {int(match.group(1)):12d}")
        lines.append("")

    # Sign-off verdict
    if arguments.signoff:
        report = os.path.join(arguments.signoff, "report.json")
        if not os.path.isfile(report):
            sys.exit(f"eco_report: FAIL no {report}")
        else:
            result = json.loads(read(report))
            lines.append(f"sign-off: {result.get('verdict', 'no verdict')}")
            checks = result.get("checks")
            if not isinstance(checks, dict) or not checks:
                sys.exit(f"eco_report: FAIL no checks in {report}")
            for name, check in checks.items():
                status = check.get("status", "no status")
                lines.append(f"  {name:12s} {status}")
                for item in check.get("items", []):
                    if item.get("status") != "pass":
                        listed = " (open item, see signoff/pending)" if item.get("pending") else ""
                        lines.append(f"    {item.get('name')}: {item.get('status')}{listed}")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"eco_report: wrote {arguments.out}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
