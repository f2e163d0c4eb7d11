#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist for the scan shift testbench."""

import argparse
import re
import sys

CHAINS = 16
SPARE_PREFIX = "spare_"
SPARE_TIE_NET = re.compile(r"^spare_c\d+_low_\d+$")
SPARE_FLOP_INPUTS = ("CLK", "D", "SE", "SI")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
STITCH_LINE = re.compile(r"chain\s+(\d+),\s*(\d+)\s+flops")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# Gates that an ECO may put on a chain, gated by the scan enable
GATE = re.compile(r"^(AO21|AO22|OA21|NOR2|NOR3|NAND2|NAND3|XOR2)x\w*_ASAP7_75t_(R|L|SL)$")
GATE_FUNCTIONS = {
    "AO21": lambda p: (p["A1"] & p["A2"]) | p["B"],
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "OA21": lambda p: (p["A1"] | p["A2"]) & p["B"],
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "NOR3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NAND3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "XOR2": lambda p: p["A"] ^ p["B"],
}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    loads = {}
    gates = []
    flops = 0
    spares = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in NOT_INSTANCES:
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        free_spare = name.startswith(SPARE_PREFIX) and all(
            SPARE_TIE_NET.match(pins.get(pin, "")) for pin in SPARE_FLOP_INPUTS)
        if SCAN_FLOP.match(cell) and free_spare:
            # A free spare flop has every input on its cluster's tie nets and must stay
            # off every chain. One that an ECO has connected is a register like any other.
            spares += 1
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("spare", name, pins.get("QN")))
        elif SCAN_FLOP.match(cell):
            flops += 1
            if "SI" not in pins or "QN" not in pins:
                fail(f"scan flop {name} lacks an SI or QN connection")
            loads.setdefault(pins["SI"], []).append(("flop", name, pins["QN"]))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                loads.setdefault(pins["A"], []).append((kind, name, pins["Y"]))
        elif GATE.match(cell) and "Y" in pins:
            gate = (name, GATE.match(cell).group(1), pins)
            gates.append(gate)
            for net in {net for pin, net in pins.items() if pin != "Y"}:
                loads.setdefault(net, []).append(("gate", name, gate))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(net_name(source), []).append(("buffer", "assign", net_name(target)))
    if flops == 0:
        fail(f"{path} holds no scan flop")
    return loads, flops, spares, shift_constants(loads, gates)


def shift_constants(loads, gates):
    """Nets held in shift mode: scan_en at 1, through buffers, inverters and gates whose
    inputs are all held."""
    values = {"scan_en": 1}
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for load in loads.get(net, []):
            if load[0] in ("buffer", "inverter"):
                output, value = load[2], values[net] ^ (load[0] == "inverter")
            elif load[0] == "gate":
                _, function, pins = load[2]
                inputs = {pin: values.get(net_in) for pin, net_in in pins.items() if pin != "Y"}
                if None in inputs.values():
                    continue
                output, value = pins["Y"], GATE_FUNCTIONS[function](inputs)
            else:
                continue
            if output not in values:
                values[output] = value
                pending.append(output)
    return values


def gate_stage(gate, net, constants):
    """A gate on a chain net passes the chain in shift mode where its other inputs are
    held: returns 0 for a buffer, 1 for an inverter, None for logic or a blocked chain."""
    _, function, pins = gate
    inputs = {pin: net_in for pin, net_in in pins.items() if pin != "Y"}
    if any(net_in != net and net_in not in constants for net_in in inputs.values()):
        return None
    outputs = []
    for value in (0, 1):
        values = {pin: value if net_in == net else constants[net_in] for pin, net_in in inputs.items()}
        outputs.append(GATE_FUNCTIONS[function](values))
    if outputs == [0, 1]:
        return 0
    if outputs == [1, 0]:
        return 1
    fail(f"gate {gate[0]} holds chain net {net} at {outputs[0]} in shift mode")


def trace(loads, chain, constants):
    """Follow scan_in[chain] to the scan_out port that it reaches, counting stages and inversions."""
    net = f"scan_in[{chain}]"
    stages = 0
    inversions = 0
    visited = set()
    while True:
        found = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                fail(f"chain {chain} loops back to net {current}")
            visited.add(current)
            outputs = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if outputs:
                found.append(("end", int(outputs.group(1)), inverted))
            for kind, name, output in loads.get(current, []):
                if kind == "spare":
                    fail(f"spare flop {name} is on chain {chain}, after {stages} stages")
                if kind == "flop":
                    found.append(("flop", name, inverted + 1, output))
                elif kind == "gate":
                    stage = gate_stage(output, current, constants)
                    if stage is not None:
                        pending.append((output[2]["Y"], inverted + stage))
                else:
                    pending.append((output, inverted + (kind == "inverter")))
        if not found:
            fail(f"chain {chain} is broken after {stages} stages, at net {net}")
        if len(found) > 1:
            fail(f"chain {chain} forks after {stages} stages, at net {net}")
        step = found[0]
        if step[0] == "end":
            if step[1] != chain:
                fail(f"chain {chain} ends at scan_out[{step[1]}] after {stages} stages")
            return stages, (inversions + step[2]) % 2
        stages += 1
        inversions += step[2]
        net = step[3]


def stitch_lengths(path):
    lengths = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("scan_stitch: chain"):
                    match = STITCH_LINE.search(line)
                    if not match:
                        fail(f"{path}: unreadable line: {line.strip()}")
                    lengths[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(lengths) != CHAINS:
        fail(f"{path} reports {len(lengths)} chains, not {CHAINS}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="chain table for the testbench: index, length, inversion")
    parser.add_argument("--stitch-log", help="log of the stitching step, whose lengths must agree")
    args = parser.parse_args()

    loads, flops, spares, constants = read_netlist(args.netlist)
    print(f"scan chains: {spares} free spare flop{'' if spares == 1 else 's'} found and left out of the count")
    chains = [trace(loads, chain, constants) for chain in range(CHAINS)]

    # Cross-check against the stitching step
    if args.stitch_log:
        expected = stitch_lengths(args.stitch_log)
        for chain, (length, _) in enumerate(chains):
            if expected[chain] != length:
                fail(f"chain {chain} holds {length} stages, the stitching log says {expected[chain]}")

    stitched = sum(length for length, _ in chains)
    if stitched != flops:
        fail(f"{stitched} of {flops} scan flops are on a chain")

    with open(args.output, "w") as handle:
        for chain, (length, inverted) in enumerate(chains):
            handle.write(f"{chain} {length} {inverted}\n")
    lengths = [length for length, _ in chains]
    print(f"scan chains: {CHAINS} traced, {stitched} flops, {min(lengths)} to {max(lengths)} a chain")


if __name__ == "__main__":
    main()
