#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 35.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
# Taps, fillers and decaps carry an RVT name but no logic, and the placed
# design has thousands of them, so they are left out of the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"SLVT FAIL: {message}")
    sys.exit(1)


def masters_of_verilog(text):
    if not re.search(r"^\s*module\b", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        fail("no module in the netlist")
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text) if match.group(1) != "module"]


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section in the DEF")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = DEF_COMPONENT.match(statement)
        if not match:
            fail(f"unreadable component: {statement.splitlines()[0]}")
        masters.append(match.group(2))
    if len(masters) != declared:
        fail(f"the DEF declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.design}: {error.strerror}")

    if args.design.endswith(".def"):
        masters = masters_of_def(text)
    else:
        masters = masters_of_verilog(re.sub(r"/\*.*?\*/", "", text, flags=re.S))

    flavours = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[FLAVOURS[match.group(1)]] += 1
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cells in {args.design}")

    share = 100.0 * flavours["SLVT"] / cells
    counts = ", ".join(f"{name} {flavours[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if flavours[name])
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {share:.1f}% of {cells} standard cells are SLVT (limit {args.limit:g}%; {counts})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
