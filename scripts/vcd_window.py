#!/usr/bin/env python3
"""Cut a value-change dump down to a time window, for power over that window alone."""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd_window: {message}")
    sys.exit(1)


def figure(log, name):
    try:
        with open(log) as handle:
            values = [line.split()[2] for line in handle if line.startswith(f"FIGURE {name} ")]
    except OSError as error:
        fail(f"cannot read {log}: {error.strerror}")
    if not values:
        fail(f"{log} prints no FIGURE {name}")
    return float(values[-1])


def bound(text, log):
    try:
        return float(text)
    except ValueError:
        if not log:
            fail(f"{text} is neither a time nor, without --log, a figure")
        return figure(log, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--from", dest="start", required=True, help="start in ns, or a FIGURE name from --log")
    parser.add_argument("--to", dest="end", required=True, help="end in ns, or a FIGURE name from --log")
    parser.add_argument("--log", help="simulation log with FIGURE lines")
    args = parser.parse_args()

    start_ns = bound(args.start, args.log)
    end_ns = bound(args.end, args.log)
    if end_ns <= start_ns:
        fail(f"empty window {start_ns:g} to {end_ns:g} ns")

    try:
        source = open(args.dump)
    except OSError as error:
        fail(f"cannot read {args.dump}: {error.strerror}")
    out = open(args.output, "w")

    # Header
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"{args.dump} has no $enddefinitions")
    text = "".join(header)
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not scale:
        fail(f"{args.dump} has no readable $timescale")
    unit_ns = int(scale.group(1)) * UNITS[scale.group(2)]
    start = round(start_ns / unit_ns)
    end = round(end_ns / unit_ns)
    out.write(text)

    # Values before the window are only tracked, and written once as its start state.
    values = {}
    time = 0
    inside = False
    changes = 0
    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            if time > end:
                break
            if not inside and time >= start:
                inside = True
                out.write("#0\n$dumpvars\n")
                out.writelines(f"{value}\n" for value in values.values())
                out.write("$end\n")
            if inside:
                out.write(f"#{time - start}\n")
            continue
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] in "01xXzZ":
            key = line[1:]
        elif line[0] in "bBrR":
            key = line.split()[1]
        else:
            fail(f"unreadable line in {args.dump}: {line[:60]}")
        if inside:
            out.write(line + "\n")
            changes += 1
        else:
            values[key] = line
    source.close()

    if not inside:
        fail(f"{args.dump} ends at {time * unit_ns:g} ns, before the window starts at {start_ns:g} ns")
    if time < end:
        fail(f"{args.dump} ends at {time * unit_ns:g} ns, inside the window that ends at {end_ns:g} ns")
    out.write(f"#{end - start}\n")
    out.close()
    signals = text.count("$var")
    print(f"vcd_window: {start_ns:g} to {end_ns:g} ns, {signals} signals, {changes} changes")


if __name__ == "__main__":
    main()
