#!/usr/bin/env python3
"""Read the hand-off views of a level of uop_cache back and check that they agree."""

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb

# Every level's views are named after the level and hold the module uop_cache.
DESIGN = "uop_cache"
SENSOR = "thermal_droop_sensor"
MACROS = {"fakeram_256x64", "fakeram7_64x256", SENSOR}
CORNERS = ("ss", "tt", "ff")
MODES = {"func": "0", "shift": "1"}
MODE_PERIODS = {
    "func": {"core_clk": 937.5, "ring_clk": 5000.0},
    "shift": {"core_clk": 10000.0, "ring_clk": 10000.0},
}
# Layout layers of the platform's GDS map: drawing, pin and label datatypes
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

# Pin plan
EDGES = {
    "west": (("fetch_", "fill_"), "M4"),
    "east": (("op_",), "M4"),
    "south": (("ring_",), "M5"),
    "north": (("core_clk", "core_rst_n", "scan_"), "M5"),
}
CORNER_CLEARANCE = 2.0
OP_LANES = 8
OP_LANE_BITS = 152

# Sensor
SENSOR_SIZE = (12.0, 16.0)
SENSOR_HALO = 4.0
SENSOR_BLOCKED = ("M1", "M2", "M3", "M4", "M5")
SENSOR_SETUP = 150.0
SENSOR_HOLD = 30.0
SENSOR_READING = 250.0

TOLERANCE_UM = 0.0015

failures = []
passes = []


def check(condition, passed, failed):
    if condition:
        passes.append(passed)
    else:
        failures.append(failed)
    return condition


def stop(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# Readers

def read_lef(path, macro):
    """Pins with their direction, use and shapes, and the obstructions, of one macro."""
    text = read_text(path)
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        stop(f"{path} holds no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        stop(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin_body),
        }
    obstructions = defaultdict(list)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        for layer, rect in layer_rects(obs.group(1)):
            obstructions[layer].append(rect)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def read_netlist_ports(path):
    """Port bits of the top module, from its declarations."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*wire\s", line):
                break
    if not ports:
        stop(f"no port declarations in {path}")
    return ports


def count_instances(path, masters):
    counts = Counter()
    pattern = re.compile(rf"^\s*({'|'.join(sorted(masters))})\s+\S+\s*\(", re.M)
    for match in pattern.finditer(read_text(path)):
        counts[match.group(1)] += 1
    return counts


def liberty_pins(path):
    text = read_text(path)
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))


def read_pins_file(path):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            stop(f"{path}:{number}: expected pin, edge, order, layer, x and y, got {line!r}")
        name, edge, order, layer, x, y = words
        try:
            pins[name] = {"edge": edge, "order": int(order), "layer": layer, "x": float(x), "y": float(y)}
        except ValueError:
            stop(f"{path}:{number}: cannot read {line!r}")
    return pins


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read the bump feed points in {path}: {error}")
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        stop(f"{path} gives no [power] sources")
    return sources


# Geometry

def contains(rect, x, y):
    return rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM


def covered(rects, target):
    """Whether the union of the rectangles covers the target rectangle."""
    region = kdb.Region()
    for rect in rects:
        region.insert(kdb.DBox(*rect).to_itype(0.001))
    uncovered = kdb.Region(kdb.DBox(*target).to_itype(0.001)) - region.merged()
    return uncovered.is_empty()


def edge_of(rect, width, height):
    touches = [
        ("west", abs(rect[0]) < TOLERANCE_UM),
        ("east", abs(rect[2] - width) < TOLERANCE_UM),
        ("south", abs(rect[1]) < TOLERANCE_UM),
        ("north", abs(rect[3] - height) < TOLERANCE_UM),
    ]
    edges = [edge for edge, touch in touches if touch]
    return edges[0] if len(edges) == 1 else None


# Checks

def check_files(handoff, level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pins",
             f"{level}_func.sdc", f"{level}_shift.sdc", f"{SENSOR}.lef", f"{SENSOR}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{SENSOR}_{corner}.lib" for corner in CORNERS]
    missing = [name for name in names if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    if missing:
        stop(f"missing or empty in {handoff}: {', '.join(missing)}")
    passes.append(f"{len(names)} files")


def check_names(lef_pins, netlist_ports, handoff, level):
    signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(signal == set(netlist_ports),
          "abstract and netlist name the same ports",
          f"abstract and netlist ports differ: {sorted(signal ^ set(netlist_ports))[:6]}")
    for corner in CORNERS:
        model = liberty_pins(handoff / f"{level}_{corner}.lib")
        check(model == set(netlist_ports),
              f"{corner} model names the netlist's ports",
              f"{level}_{corner}.lib and the netlist differ in {sorted(model ^ set(netlist_ports))[:6]}")
    for clock in ("core_clk", "ring_clk"):
        check(lef_pins.get(clock, {}).get("use") == "CLOCK",
              f"{clock} is a clock pin",
              f"{clock} is not USE CLOCK in the abstract")


def check_module(handoff, level):
    found = {f"{level}.v": re.findall(r"^\s*module\s+(\w+)", read_text(handoff / f"{level}.v"), re.M)}
    for corner in CORNERS:
        model = f"{level}_{corner}.lib"
        found[model] = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', read_text(handoff / model), re.M)
        spef = f"{level}_{corner}.spef"
        with open(handoff / spef) as handle:
            header = "".join(handle.readline() for _ in range(20))
        found[spef] = re.findall(r'^\*DESIGN\s+"?(\w+)"?\s*$', header, re.M)
    wrong = [f"{name} names {names}" for name, names in found.items() if names != [DESIGN]]
    check(not wrong, f"netlist, models and parasitics name the module {DESIGN} alone",
          f"the views must name the module {DESIGN} alone, but " + "; ".join(wrong[:3]))


def check_pins(size, lef_pins, pin_order):
    width, height = size
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(set(signal) == set(pin_order),
          "pin order lists every signal pin",
          f"pin order and abstract differ in {sorted(set(signal) ^ set(pin_order))[:6]}")

    wrong = []
    for name, pin in sorted(signal.items()):
        shapes = pin["shapes"]
        if len(shapes) != 1:
            wrong.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, width, height)
        planned = [side for side, (prefixes, _) in EDGES.items() if name.startswith(prefixes)]
        if edge is None:
            wrong.append(f"{name} lies on no single edge")
            continue
        if planned != [edge]:
            wrong.append(f"{name} is on the {edge} edge, planned {planned}")
        if layer != EDGES[edge][1]:
            wrong.append(f"{name} is on {layer}, the {edge} edge uses {EDGES[edge][1]}")
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        length = height if edge in ("west", "east") else width
        if not CORNER_CLEARANCE <= along <= length - CORNER_CLEARANCE:
            wrong.append(f"{name} is {min(along, length - along):.3f} um from a corner")
        listed = pin_order.get(name)
        if listed is None:
            continue
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if (listed["edge"], listed["layer"]) != (edge, layer) or abs(listed["x"] - x) > TOLERANCE_UM or abs(listed["y"] - y) > TOLERANCE_UM:
            wrong.append(f"{name} is listed at {listed['edge']} {listed['layer']} ({listed['x']}, {listed['y']}), "
                         f"the abstract has {edge} {layer} ({x:.3f}, {y:.3f})")
    check(not wrong, f"{len(signal)} signal pins on their planned edges and layers, as listed",
          "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    # Order along each edge
    for edge in EDGES:
        listed = sorted((pin["order"], pin["x"] if edge in ("north", "south") else pin["y"], name)
                        for name, pin in pin_order.items() if pin["edge"] == edge)
        orders = [entry[0] for entry in listed]
        positions = [entry[1] for entry in listed]
        check(orders == list(range(len(listed))) and positions == sorted(positions),
              f"{edge} edge numbered in order",
              f"the {edge} edge's pin order does not follow the positions")

    # Op lanes, bit 0 lowest, lane i in the i-th eighth of the east edge
    lane_height = height / OP_LANES
    wrong = []
    previous = None
    for bit in range(OP_LANES * OP_LANE_BITS):
        name = f"op_data[{bit}]"
        if name not in pin_order:
            wrong.append(f"{name} missing")
            continue
        y = pin_order[name]["y"]
        lane = bit // OP_LANE_BITS
        if not lane * lane_height <= y <= (lane + 1) * lane_height:
            wrong.append(f"{name} at y {y} is outside lane {lane}")
        if previous is not None and y <= previous:
            wrong.append(f"{name} at y {y} is not above op_data[{bit - 1}]")
        previous = y
    check(not wrong, "op_data lanes in bit order from the bottom of the east edge", "; ".join(wrong[:4]))


def check_gds(gds_path, size, lef_pins, netlist_path):
    layout = kdb.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        stop(f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        stop(f"{gds_path} has top cells {[cell.name for cell in tops]}, not {DESIGN} alone")
    top = tops[0]

    box = top.dbbox()
    check(abs(box.left) < TOLERANCE_UM and abs(box.bottom) < TOLERANCE_UM
          and abs(box.right - size[0]) < TOLERANCE_UM and abs(box.top - size[1]) < TOLERANCE_UM,
          "GDS extent equals the abstract's outline",
          f"GDS extent {box} differs from the abstract's {size[0]} x {size[1]} um")

    # Pin shapes and labels
    gds_pins = defaultdict(set)
    labels = defaultdict(list)
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                rect = shape.dbbox()
                gds_pins[layer].add(tuple(round(value, 3) for value in (rect.left, rect.bottom, rect.right, rect.top)))
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.dtext
                    labels[text.string].append((layer, text.x, text.y))
    wrong = []
    lef_shapes = 0
    for name, pin in sorted(lef_pins.items()):
        labelled = False
        for layer, rect in pin["shapes"]:
            lef_shapes += 1
            if tuple(round(value, 3) for value in rect) not in gds_pins[layer]:
                wrong.append(f"{name} {layer} {rect} has no pin shape in the GDS")
            if any(label_layer == layer and contains(rect, x, y) for label_layer, x, y in labels.get(name, [])):
                labelled = True
        if not labelled:
            wrong.append(f"{name} has no label on its pin in the GDS")
    gds_shapes = sum(len(shapes) for shapes in gds_pins.values())
    if gds_shapes != lef_shapes:
        wrong.append(f"the GDS has {gds_shapes} pin shapes, the abstract {lef_shapes}")
    check(not wrong, f"{lef_shapes} pin shapes match the GDS with their labels", "; ".join(wrong[:5]))

    # Cells left empty for the chip to fill
    empty = {cell.name for cell in layout.each_cell() if cell.dbbox().empty()}
    check(empty == MACROS,
          "the GDS leaves exactly the SRAM and sensor cells empty",
          f"empty cells in the GDS: {sorted(empty)}, expected {sorted(MACROS)}")
    placed = Counter(instance.cell.name for instance in top.each_inst() if instance.cell.name in MACROS)
    instances = count_instances(netlist_path, MACROS)
    check(placed == instances,
          f"macro placements match the netlist ({dict(placed)})",
          f"the GDS places {dict(placed)}, the netlist has {dict(instances)}")

    sensors = [instance for instance in top.each_inst() if instance.cell.name == SENSOR]
    if len(sensors) != 1:
        stop(f"the GDS places {len(sensors)} sensors")
    return layout, top, sensors[0].dcplx_trans


def check_sensor(layout, top, placement, sensor_lef, lef_pins, obstructions, sources):
    size, sensor_pins, _ = read_lef(sensor_lef, SENSOR)
    check(size == SENSOR_SIZE, f"sensor abstract is {size[0]:g} x {size[1]:g} um",
          f"sensor abstract is {size[0]} x {size[1]} um, not {SENSOR_SIZE[0]:g} x {SENSOR_SIZE[1]:g}")
    outline = placement * kdb.DBox(0, 0, *size)
    halo = outline.enlarged(SENSOR_HALO, SENSOR_HALO)
    halo_rect = (halo.left, halo.bottom, halo.right, halo.top)

    for layer in SENSOR_BLOCKED:
        check(covered(obstructions.get(layer, []), halo_rect),
              f"abstract blocks the sensor halo on {layer}",
              f"the abstract leaves the sensor halo {halo_rect} open on {layer}")

    crossing = []
    for layer, number in {**GDS_LAYERS, **GDS_VIAS}.items():
        if layer not in SENSOR_BLOCKED and layer not in GDS_VIAS:
            continue
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(index, halo)) & kdb.Region(halo.to_itype(layout.dbu))
        if not region.is_empty():
            crossing.append(f"{layer} ({region.area() * layout.dbu ** 2:.2f} um2)")
    check(not crossing, "no GDS shape on M1 to M5 within the sensor halo",
          f"the GDS has shapes within the sensor halo on {', '.join(crossing)}")

    # Quiet supply
    quiet = lef_pins.get("VDD_SENSOR")
    if not quiet or quiet["use"] != "POWER":
        failures.append("the abstract has no VDD_SENSOR power pin")
        return
    quiet_rects = [rect for layer, rect in quiet["shapes"] if layer == "M9"]
    check(quiet_rects and len(quiet_rects) == len(quiet["shapes"]),
          "VDD_SENSOR pins are on M9",
          f"VDD_SENSOR pins on {sorted({layer for layer, _ in quiet['shapes']})}, not M9 alone")
    check(any(rect[0] < outline.right and rect[2] > outline.left and rect[1] < outline.top and rect[3] > outline.bottom
              for rect in quiet_rects),
          "VDD_SENSOR pin lies over the sensor",
          f"no VDD_SENSOR pin lies over the sensor at {outline}")
    check("VDD_SENSOR" in sensor_pins and sensor_pins["VDD_SENSOR"]["use"] == "POWER",
          "sensor abstract has its VDD_SENSOR pin", "the sensor abstract has no VDD_SENSOR power pin")

    rails = {net: [rect for layer, rect in lef_pins.get(net, {}).get("shapes", []) if layer == "M9"]
             for net in ("VDD", "VSS", "VDD_SENSOR")}
    overlapping = [(net, rect) for net in ("VDD", "VSS") for rect in rails[net] for quiet_rect in rails["VDD_SENSOR"]
                   if rect[0] < quiet_rect[2] and rect[2] > quiet_rect[0] and rect[1] < quiet_rect[3] and rect[3] > quiet_rect[1]]
    check(not overlapping, "VDD_SENSOR pins touch no VDD or VSS pin",
          f"VDD_SENSOR overlaps {overlapping[:2]}")
    for net in ("VDD", "VSS", "VDD_SENSOR"):
        points = sources.get(net, [])
        off = [point for point in points if point[0] != "M9" or not any(contains(rect, point[1], point[2]) for rect in rails[net])]
        check(points and not off, f"{len(points)} bump feed points of {net} land on its M9 pins",
              f"{len(off)} of {len(points)} bump feed points of {net} miss its M9 pins, such as {off[:1]}")


def check_constraints(handoff, level):
    for mode, scan_enable in MODES.items():
        sdc = f"{level}_{mode}.sdc"
        text = read_text(handoff / sdc)
        derates = []
        for line in re.findall(r"^set_timing_derate\s.*$", text, re.M):
            match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell|net)_delay(\s+\$(?:sram|sensor)_cells)?\s*", line)
            derates.append((match.group(1), match.group(2), match.group(3), match.group(4) or "") if match else (line,))
        expected = [("early", "0.95", "cell", ""), ("late", "1.05", "cell", ""), ("early", "0.95", "net", ""),
                    ("late", "1.05", "net", ""), ("early", "0.90", "cell", " $sram_cells"), ("late", "1.10", "cell", " $sram_cells"),
                    ("early", "0.00", "cell", " $sensor_cells")]
        check(sorted(derates) == sorted(expected),
              f"{mode} constraints carry the 5% and the SRAMs' 10% derates and the sensor's early 0, each once",
              f"{sdc} has the derates {sorted(derates)}")
        named = len(re.findall(r"^set_driving_cell\s.*-library\s", text, re.M))
        check(named == 0, f"{mode} driving cells name no corner's library",
              f"{sdc} names a library in {named} driving cells, which binds it to one corner")
        case = re.search(r"^set_case_analysis\s+(\d)\s+\[get_ports \{?scan_en\}?\]", text, re.M)
        check(case and case.group(1) == scan_enable, f"{mode} constraints hold scan_en at {scan_enable}",
              f"{sdc} does not hold scan_en at {scan_enable}")
        clocks = dict(re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M))
        periods = {name: float(period) for name, period in clocks.items()}
        check(periods == MODE_PERIODS[mode], f"{mode} clocks {periods}",
              f"{sdc} has the clocks {periods}, expected {MODE_PERIODS[mode]}")


def check_sensor_views(handoff):
    model = read_text(handoff / f"{SENSOR}.v")
    check(re.search(rf"\bmodule\s+{SENSOR}\b", model) and all(port in model for port in ("CLK", "CTRL", "READING")),
          "sensor simulation model declares its ports", f"{SENSOR}.v does not declare the sensor's ports")
    for corner in CORNERS:
        text = read_text(handoff / f"{SENSOR}_{corner}.lib")
        ctrl = re.search(r"bus\s*\(\s*CTRL\s*\)(.*?)\n    bus\s*\(", text, re.S)
        reading = re.search(r"bus\s*\(\s*READING\s*\)(.*)", text, re.S)
        if not ctrl or not reading:
            failures.append(f"{SENSOR}_{corner}.lib lacks the CTRL or READING bus")
            continue
        setup = re.search(r"setup_rising;.*?values\s*\(\s*\"([-\d.]+)\"", ctrl.group(1), re.S)
        hold = re.search(r"hold_rising;.*?values\s*\(\s*\"([-\d.]+)\"", ctrl.group(1), re.S)
        valid = re.search(r"rising_edge;.*?cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*\"([-\d.]+)\"", reading.group(1), re.S)
        figures = [float(match.group(1)) if match else None for match in (setup, hold, valid)]
        check(figures == [SENSOR_SETUP, SENSOR_HOLD, SENSOR_READING],
              f"sensor {corner} view: setup, hold and READING valid as specified",
              f"{SENSOR}_{corner}.lib gives setup, hold and READING valid {figures}, "
              f"expected {[SENSOR_SETUP, SENSOR_HOLD, SENSOR_READING]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="folder that make views wrote")
    parser.add_argument("--level", default=DESIGN, help="level whose views these are, which names their files")
    parser.add_argument("--lef", type=Path, help="abstract to read in place of the folder's")
    parser.add_argument("--pins", type=Path, help="pin order to read in place of the folder's")
    parser.add_argument("--sources", type=Path, default=Path("signoff/power_sources.toml"),
                        help="bump feed points of the drop analysis")
    args = parser.parse_args()

    handoff = args.handoff
    level = args.level
    check_files(handoff, level)
    size, lef_pins, obstructions = read_lef(args.lef or handoff / f"{level}.lef", DESIGN)
    netlist = handoff / f"{level}.v"
    check_names(lef_pins, read_netlist_ports(netlist), handoff, level)
    check_module(handoff, level)
    check_pins(size, lef_pins, read_pins_file(args.pins or handoff / f"{level}.pins"))
    layout, top, placement = check_gds(handoff / f"{level}.gds", size, lef_pins, netlist)
    check_sensor(layout, top, placement, handoff / f"{SENSOR}.lef", lef_pins, obstructions, read_sources(args.sources))
    check_constraints(handoff, level)
    check_sensor_views(handoff)

    for line in passes:
        print(f"views: {line}")
    for line in failures:
        print(f"views: FAILED {line}")
    if failures:
        print(f"VIEWS FAIL: {len(failures)} of {len(failures) + len(passes)} checks, first: {failures[0]}")
        sys.exit(1)
    print(f"VIEWS PASS: {len(passes)} checks on the abstract, GDS, pin order, models and sensor views in {handoff}")


if __name__ == "__main__":
    main()
