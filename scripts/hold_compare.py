#!/usr/bin/env python3
"""Hold slack of each endpoint in the flow's routed timing against sign-off's."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
PORT_ROW = re.compile(r"^(\S+) \((input|output) port\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(min_delay/hold group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.|)$")


def fail(message):
    print(f"hold compare: {message}")
    sys.exit(1)


def read_ends(path, scale):
    """Endpoint to slack in ps, from a report in the timer's end format."""
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = ROW.match(line) or PORT_ROW.match(line)
        if match:
            slack = float(match.groups()[-2]) * scale
            name = match.group(1)
            ends[name] = min(slack, ends.get(name, slack))
        elif not SKIPPED.match(line.strip()) and not SKIPPED.match(line):
            fail(f"cannot read this line of {path}: {line}")
    if not ends:
        fail(f"{path} lists no endpoint")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="the route stage's endpoint report at the fast corner, in ps")
    parser.add_argument("signoff", nargs="+", help="sign-off endpoint reports at the fast corner, in ns, one a mode")
    parser.add_argument("--below", type=float, default=30.0, help="compare ends whose flow slack is below this, in ps")
    args = parser.parse_args()

    flow = read_ends(args.flow, 1.0)
    signoff = {}
    for path in args.signoff:
        for name, slack in read_ends(path, 1000.0).items():
            signoff[name] = min(slack, signoff.get(name, slack))

    # The flow's list holds only its worst ends, so each is looked up in sign-off's longer lists.
    flow_worst = max(flow.values())
    compared = sorted(name for name, slack in flow.items() if slack < args.below)
    missing = [name for name in compared if name not in signoff]
    if missing:
        fail(f"{len(missing)} ends of the flow's list are not in sign-off's, first {missing[0]}")
    if not compared:
        fail(f"no end below {args.below} ps in the flow's list")

    differences = sorted((flow[name] - signoff[name], name) for name in compared)
    worse = [difference for difference, _ in differences]
    percentile = worse[min(len(worse) - 1, int(0.99 * len(worse)))]
    largest, largest_name = differences[-1]
    print(f"hold compare: {len(compared)} ends under {args.below:.0f} ps in the flow, which lists ends up to {flow_worst:.1f} ps")
    print(f"hold compare: flow minus sign-off, at most {largest:.1f} ps ({largest_name}), "
          f"99th percentile {percentile:.1f} ps, mean {sum(worse) / len(worse):.1f} ps, least {worse[0]:.1f} ps")
    print(f"hold compare: least slack, flow {min(flow.values()):.1f} ps, sign-off {min(signoff.values()):.1f} ps")
    for difference, name in differences[-5:]:
        print(f"  {difference:6.1f} ps  flow {flow[name]:6.1f}  sign-off {signoff[name]:6.1f}  {name}")


if __name__ == "__main__":
    main()
