#!/usr/bin/env python3
"""Peak memory of a command and every process it starts."""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import time

PROC = "/proc"
GIB = 1024 * 1024


class Unreadable(Exception):
    pass


def say(line):
    print(f"peak_memory: {line}", flush=True)


def field_kib(text, key, path):
    for line in text.splitlines():
        if line.startswith(key):
            return int(line.split()[1])
    raise Unreadable(f"no {key.rstrip(':')} line in {path}")


def pss_kib(pid):
    path = f"{PROC}/{pid}/smaps_rollup"
    with open(path) as channel:
        text = channel.read()

    # Count a process with no address space as empty, since an exiting process gives up its memory before
    # it becomes a zombie
    if not text:
        return 0
    return field_kib(text, "Pss:", path)


def rss_kib(pid):
    path = f"{PROC}/{pid}/status"
    with open(path) as channel:
        text = channel.read()
    if "VmRSS:" not in text and text.startswith("Name:"):
        return 0
    return field_kib(text, "VmRSS:", path)


def choose_measure():
    """PSS where this process can read its own, otherwise RSS."""
    own = os.getpid()
    try:
        listed = os.readlink(f"{PROC}/self")
    except OSError as error:
        raise Unreadable(f"{PROC}/self can't be read: {error}")
    if listed != str(own):
        raise Unreadable(f"{PROC} belongs to another process namespace ({PROC}/self is {listed}, not {own})")
    errors = []
    for name, measure in (("PSS", pss_kib), ("RSS", rss_kib)):
        try:
            if measure(own) > 0:
                return name, measure
            errors.append(f"{name} of this process reads as zero")
        except (OSError, ValueError, Unreadable) as error:
            errors.append(f"{name}: {error}")
    raise Unreadable(", ".join(errors))


def processes():
    """Parent, process group, state and name of every process in /proc."""
    table = {}
    try:
        entries = os.listdir(PROC)
    except OSError as error:
        raise Unreadable(f"{PROC} can't be listed: {error}")
    for entry in entries:
        if not entry.isdigit():
            continue
        try:
            with open(f"{PROC}/{entry}/stat") as channel:
                text = channel.read()
        except (FileNotFoundError, ProcessLookupError):
            continue
        except OSError as error:
            raise Unreadable(f"{PROC}/{entry}/stat can't be read: {error}")
        name = text[text.index("(") + 1:text.rindex(")")]
        fields = text[text.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[2]), fields[0], name)
    return table


def members(table, leader):
    """The leader's process group, and every descendant that left it."""
    found = {pid for pid, (_, group, _, _) in table.items() if group == leader}
    children = {}
    for pid, (parent, _, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    stack = [leader]
    while stack:
        pid = stack.pop()
        if pid in table:
            found.add(pid)
        stack.extend(children.get(pid, []))
    return found


def sample(measure, leader, command):
    """Total memory of the group now, with each live process's share."""
    table = processes()
    group = members(table, leader)
    if leader not in group and command.poll() is None:
        raise Unreadable(f"the command's own process {leader} is running but not listed in {PROC}")
    shares = []
    for pid in sorted(group):
        state, name = table[pid][2], table[pid][3]
        if state in "ZX":
            continue
        try:
            shares.append((measure(pid), pid, name))
        except (FileNotFoundError, ProcessLookupError):
            continue
        except (OSError, ValueError, Unreadable) as error:
            if os.path.exists(f"{PROC}/{pid}"):
                raise Unreadable(f"memory of process {pid} ({name}) can't be read: {error}")
    return sum(share[0] for share in shares), shares


def gib(kib):
    return f"{kib / GIB:.2f} GiB"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples (2)")
    parser.add_argument("--progress", type=float, default=60.0, help="seconds between progress lines (60)")
    parser.add_argument("--out", help="file for the closing summary")
    parser.add_argument("--samples", help="file for every sample: seconds, total KiB, processes")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the command, after --")
    arguments = parser.parse_args()
    command_line = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command_line:
        parser.error("no command given")
    if arguments.interval <= 0:
        parser.error("--interval must be positive")

    # Find what can be read before the command starts
    try:
        name, measure = choose_measure()
    except Unreadable as error:
        say(f"FAIL cannot read process memory: {error}")
        return 2
    say(f"measuring the total {name} of the command's process group every {arguments.interval:g} s")

    # Start the command in a process group of its own
    start = time.monotonic()
    started_at = time.time()
    try:
        command = subprocess.Popen(command_line, process_group=0)
    except OSError as error:
        say(f"FAIL cannot start {command_line[0]}: {error}")
        return 127
    leader = command.pid

    # Pass stop signals on to the whole group
    def forward(number, _frame):
        try:
            os.killpg(leader, number)
        except ProcessLookupError:
            pass
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)

    # Sample until the command ends
    samples = open(arguments.samples, "w") if arguments.samples else None
    peak = (0, 0.0, [])
    count = 0
    problem = None
    misses = 0
    next_progress = arguments.progress
    while True:
        elapsed = time.monotonic() - start
        try:
            total, shares = sample(measure, leader, command)
        except Unreadable as error:
            if not problem:
                problem = str(error)
                say(f"FAIL {problem}; the command goes on, but its peak will not be known")
            misses += 1
            total, shares = 0, []
        count += 1
        if total > peak[0]:
            peak = (total, elapsed, shares)
        if samples:
            samples.write(f"{elapsed:.1f} {total} {len(shares)}\n")
        if elapsed >= next_progress:
            say(f"{elapsed:.0f} s: {gib(total)} in {len(shares)} processes, peak {gib(peak[0])}")
            next_progress += arguments.progress
        try:
            command.wait(timeout=arguments.interval)
            break
        except subprocess.TimeoutExpired:
            pass
    if samples:
        samples.close()
    status = command.returncode if command.returncode >= 0 else 128 - command.returncode
    duration = time.monotonic() - start

    # Report the peak
    total, when, shares = peak
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(started_at + when))
    largest = sorted(shares, reverse=True)[:8]
    lines = [
        f"command: {shlex.join(command_line)}",
        f"exit status {status} after {duration:.0f} s, {count} samples every {arguments.interval:g} s",
        f"peak {name} {gib(total)} ({total} KiB) at {when:.0f} s ({stamp}) in {len(shares)} processes",
        "largest at the peak: " + (", ".join(f"{gib(kib)} {label} ({pid})" for kib, pid, label in largest) or "none"),
    ]
    if problem:
        lines.append(f"FAIL {misses} of {count} samples could not be read (first: {problem})")
    for line in lines:
        say(line)
    if arguments.out:
        with open(arguments.out, "w") as channel:
            channel.write("\n".join(lines) + "\n")
    if problem:
        return status or 1
    return status


if __name__ == "__main__":
    sys.exit(main())
