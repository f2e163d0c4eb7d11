#!/usr/bin/env python3
"""Static drop on each supply net, as the sign-off report gives it."""

import argparse
import json
import re
import sys
import tomllib

NETS = ("VDD", "VSS", "VDD_SENSOR")

DROP_TEXT = re.compile(r"^\s*([-+\d.eE]+)\s*%")
MILLIVOLTS = re.compile(r"([-+\d.eE]+)\s*mV")


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the limits in {path}: {error}")
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} gives no [limits] ir_drop_pct")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that included the ir check")
    parser.add_argument("--limits", default="signoff/uop_cache.limits.toml")
    args = parser.parse_args()

    limit = read_limit(args.limits)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.report}: {error}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{args.report} holds no ir check")
    items = {item.get("name"): item for item in check.get("items", [])}

    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            status = check.get("status")
            if status != "pass":
                status += ": " + next(iter(items.values()), {}).get("text", "no items")
            fail(f"no drop is reported for {net} (ir check {status})")
        if item.get("status") == "error":
            fail(f"the drop on {net} was not measured: {item.get('text')}")
        percent = DROP_TEXT.match(item.get("text", ""))
        if not percent:
            fail(f"unreadable drop for {net}: {item.get('text')!r}")
        millivolts = MILLIVOLTS.search(item["text"])
        drops[net] = (float(percent.group(1)), millivolts.group(1) if millivolts else "?")

    worst = max(drops, key=lambda net: drops[net][0])
    listed = ", ".join(f"{net} {share:.2f}% ({millivolts} mV)" for net, (share, millivolts) in drops.items())
    verdict = "PASS" if drops[worst][0] <= limit else "FAIL"
    print(f"IR {verdict}: worst static drop {drops[worst][0]:.2f}% on {worst} (limit {limit:g}%; {listed})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
