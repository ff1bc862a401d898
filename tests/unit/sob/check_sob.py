#!/usr/bin/env python3
"""Soft-output buffer unit check"""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from buffer import BufferModel, STREAM_LLRS, CODEWORD_LLRS, CODEWORD_WORDS, read_address  # noqa: E402

SLOT_CYCLES = 32
KIND_CODES = {"processed": 0, "skipped": 1, "flush": 2}
# Words either side of the macro boundary of the 512-word build, and the last
BOUNDARY_WORDS = (511, 512, 1023)


def stream_word(rng, values):
    """Detector output word: LLRs from bits [4:0] upward, junk in unused slots."""
    word = 0
    for position in range(6):
        value = values[position] if position < len(values) else rng.randint(-16, 15)
        word |= (value & 0x1F) << (5 * position)
    return word


def generate(args, rng):
    """Return stimulus lines, the model and the number of flushes."""
    model = BufferModel()
    lines = []
    flushes = 0
    mods = (rng.randint(0, 3), rng.randint(0, 3))
    target = args.codewords * CODEWORD_LLRS
    produced = 0

    while produced < target:
        # Build one segment of slots with absolute cycle times
        events = {}
        time = 0
        flush_at = None
        if flushes < args.flushes:
            flush_at = produced + rng.randint(CODEWORD_LLRS // 2, 3 * CODEWORD_LLRS // 2)
        if args.mods == "segment":
            mods = (rng.randint(0, 3), rng.randint(0, 3))
        while produced < target and (flush_at is None or produced < flush_at):
            if args.mods == "symbol":
                mods = (rng.randint(0, 3), rng.randint(0, 3))
            record = {"mod0": mods[0], "mod1": mods[1]}
            count0 = STREAM_LLRS[mods[0]]
            count1 = STREAM_LLRS[mods[1]]
            if rng.random() < args.skip_rate:
                record["kind"] = "skipped"
                model.push(record)
                events.setdefault(time, {})["desc"] = record
                time += 1 + rng.randint(0, 3)
            else:
                record["kind"] = "processed"
                llr0 = [rng.randint(-15, 15) for _ in range(count0)]
                llr1 = [rng.randint(-15, 15) for _ in range(count1)]
                model.push(record, llr0, llr1)
                events.setdefault(time, {})["desc"] = record
                events.setdefault(time + args.latency, {})["llr"] = (stream_word(rng, llr0),
                                                                     stream_word(rng, llr1))
                time += SLOT_CYCLES + rng.randint(0, 12)
            produced += count0 + count1

        # Disable: push a flush, then wait for the buffer to go idle
        if flush_at is not None and produced >= flush_at:
            events.setdefault(time, {})["desc"] = {"kind": "flush", "mod0": 0, "mod1": 0}
            model.push({"kind": "flush"})
            flushes += 1
            produced = len(model.codewords()) * CODEWORD_LLRS

        last = -1
        for time in sorted(events):
            event = events[time]
            delta = time - last - 1
            last = time
            desc = event.get("desc")
            llr = event.get("llr")
            if desc and llr:
                packed = (KIND_CODES[desc["kind"]] << 4) | (desc["mod1"] << 2) | desc["mod0"]
                lines.append(f"{delta} 2 {llr[0]:x} {llr[1]:x} {packed:x}")
            elif llr:
                lines.append(f"{delta} 1 {llr[0]:x} {llr[1]:x} 0")
            else:
                lines.append(f"{delta} 0 {KIND_CODES[desc['kind']]:x} {desc['mod0']:x} {desc['mod1']:x}")
        lines.append("0 3 0 0 0")
    return lines, model, flushes


def check(args):
    rng = random.Random(args.seed)
    lines, model, flushes = generate(args, rng)
    os.makedirs(args.work, exist_ok=True)
    name = f"sob_seed{args.seed}_ready{args.ready_mode}"
    stimulus = os.path.join(args.work, name + ".txt")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    expected = model.codewords()
    print(f"{name}: {len(lines)} events, {len(expected)} codewords, {flushes} flushes", flush=True)

    result = subprocess.run([args.binary, f"+stimulus={stimulus}", f"+ready_mode={args.ready_mode}",
                             f"+seed={args.seed}"], capture_output=True, text=True, timeout=600)
    failures = []
    if result.returncode != 0:
        failures.append(f"simulator exit code {result.returncode}")
    words = []
    fills = []
    summary = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "W":
            words.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "FILL":
            layout = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
            fills.append({"layout": layout, "rows": {}})
        elif fields[0] == "M":
            if not fills:
                failures.append("macro row printed before any FILL line")
                continue
            try:
                fills[-1]["rows"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            except (IndexError, ValueError):
                failures.append(f"unreadable macro row: {line.strip()}")
        elif fields[0] == "END":
            summary = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
        elif fields[0] == "PROGRESS":
            print("  " + line, flush=True)
        elif "ERROR" in line or "error" in line.lower():
            failures.append(line.strip())
    if summary is None:
        failures.append("no END line from the testbench")
        summary = {}

    # Split the output into codewords at llr_last
    received = []
    current = []
    for last, data in words:
        current.append((last, data))
        if last:
            received.append(current)
            current = []
    if current:
        failures.append(f"{len(current)} words after the last llr_last")
    for index, codeword in enumerate(received):
        if len(codeword) != CODEWORD_WORDS:
            failures.append(f"codeword {index} has {len(codeword)} words")

    # Match received codewords in order against the model's
    position = 0
    for index, codeword in enumerate(received):
        while position < len(expected) and expected[position] != codeword:
            position += 1
        if position == len(expected):
            failures.append(f"received codeword {index} is not the next expected codeword")
            break
        position += 1
    missing = len(expected) - len(received)

    # Rebuild each filled buffer from its macro arrays and compare it with the codeword sent from it
    fill_counts = [0, 0]
    macros = CODEWORD_WORDS // args.macro_words
    for index, fill in enumerate(fills):
        layout = fill["layout"]
        buffer = layout.get("buffer", -1)
        if buffer not in (0, 1):
            failures.append(f"fill {index} names buffer {buffer}")
            continue
        fill_counts[buffer] += 1
        if layout.get("rows") != args.macro_words or layout.get("macros") != macros:
            failures.append(f"fill {index}: the testbench has {layout.get('macros')} macros of "
                            f"{layout.get('rows')} rows a buffer, expected {macros} of {args.macro_words}")
            continue
        stored = []
        for word in range(CODEWORD_WORDS):
            place = (word // args.macro_words, word % args.macro_words)
            stored.append(fill["rows"].get(place))
        absent = sum(1 for data in stored if data is None)
        high = sum(1 for data in stored if data is not None and data >> 30)
        if absent or high:
            failures.append(f"fill {index}: {absent} rows not printed, {high} rows with bits [31:30] set")
            continue
        if index >= len(received):
            failures.append(f"fill {index} of buffer {buffer} was never sent")
            continue
        sent = [data for _, data in received[index]]
        wrong = [m for m in range(min(len(sent), CODEWORD_WORDS)) if stored[read_address(m)] != sent[m]]
        if wrong or len(sent) != CODEWORD_WORDS:
            first = read_address(wrong[0]) if wrong else None
            failures.append(f"fill {index} of buffer {buffer}: {len(wrong)} words differ from the codeword sent"
                            + (f", first word {first} at macro {first // args.macro_words} row "
                               f"{first % args.macro_words}" if wrong else ""))
        if fill_counts[buffer] == 1:
            for word in BOUNDARY_WORDS:
                macro, row = word // args.macro_words, word % args.macro_words
                position = next(m for m in range(CODEWORD_WORDS) if read_address(m) == word)
                verdict = "matches" if position < len(sent) and sent[position] == stored[word] else "differs"
                print(f"  buffer {buffer} word {word} in macro {macro} row {row}: {stored[word]:08x}, "
                      f"sent as word {position}, {verdict}", flush=True)
    if len(fills) != len(received):
        failures.append(f"{len(fills)} buffers filled, {len(received)} codewords sent")
    if len(received) >= 2 and min(fill_counts) == 0:
        failures.append(f"buffer fills {fill_counts[0]} and {fill_counts[1]}: one buffer never filled")

    overflow_count = summary.get("overflow", -1)
    if args.ready_mode != 2:
        if received != expected:
            failures.append(f"received {len(received)} codewords, expected {len(expected)}, not identical")
        if overflow_count != 0:
            failures.append(f"overflow count {overflow_count} without back-pressure")
    if not missing <= overflow_count <= missing + flushes:
        failures.append(f"overflow count {overflow_count} for {missing} missing codewords")
    if summary.get("pulses") != overflow_count:
        failures.append(f"{summary.get('pulses')} overflow pulses for a count of {overflow_count}")
    if summary.get("codewords") != len(received):
        failures.append(f"codeword count {summary.get('codewords')} for {len(received)} received")
    if summary.get("errors", 1) != 0:
        failures.append(f"{summary.get('errors')} testbench errors")

    print(f"{name}: received {len(received)}, missing {missing}, overflow count {overflow_count}, "
          f"buffer fills {fill_counts[0]} and {fill_counts[1]}, cycles {summary.get('cycles')}", flush=True)
    for failure in failures[:10]:
        print(f"  FAIL {failure}", flush=True)
    print(f"{name}: {'PASS' if not failures else 'FAIL'}", flush=True)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ready-mode", type=int, default=0)
    parser.add_argument("--mods", choices=("fixed", "segment", "symbol"), default="symbol")
    parser.add_argument("--codewords", type=int, default=3)
    parser.add_argument("--flushes", type=int, default=0)
    parser.add_argument("--skip-rate", type=float, default=0.1)
    parser.add_argument("--latency", type=int, default=80)
    parser.add_argument("--macro-words", type=int, choices=(256, 512), default=256)
    args = parser.parse_args()
    sys.exit(0 if check(args) else 1)


if __name__ == "__main__":
    main()
