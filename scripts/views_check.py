#!/usr/bin/env python3
"""Read-back of the hand-off views."""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys

import numpy

# Tolerances, in ps. The Liberty cell and the flat block are timed in one
# timer, so only the model's tables stand between them. Its clock tree paths
# are read against nominal arrivals in another timer. Sign-off extracts its own
# parasitics, with its own via resistance. An SDC view and its source are
# timed in the timer that wrote the view, and differ by rounding alone.
LIBERTY_TOLERANCE_PS = 5.0
CLOCK_TOLERANCE_PS = 2.0
SIGNOFF_TOLERANCE_PS = 10.0
SDC_TOLERANCE_PS = 0.01

# Raster of the obstruction check, and the room left around each pin, in um
OBSTRUCTION_GRID_UM = 0.25
PIN_CLEARANCE_UM = 1.0


class CheckError(Exception):
    pass


failures = 0


def judge(ok, text):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures += 1


def note(text):
    print(f"note  {text}")


def opened(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# LEF abstract

def read_lef(path):
    """Size, pins and obstructions of the one macro of an abstract."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0]
            if keyword == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN" and section is None:
                pin = fields[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                section = "pin"
            elif keyword == "END" and section == "pin" and len(fields) > 1 and fields[1] == pin:
                section = None
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and section == "obs" and len(fields) == 1:
                section = None
            elif keyword == "DIRECTION" and section == "pin":
                macro["pins"][pin]["direction"] = fields[1]
            elif keyword == "USE" and section == "pin":
                macro["pins"][pin]["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                values = [float(value) for value in fields[1:5]]
                if section == "pin":
                    macro["pins"][pin]["shapes"].append((layer, *values))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(values)
                else:
                    raise CheckError(f"{path}:{number}: a shape outside a pin or obstruction")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO",
                             "FOREIGN", "CLASS", "PORT", "END", "SYMMETRY", "ORIGIN", "SITE", "SHAPE"):
                continue
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro["size"] is None or not macro["pins"]:
        raise CheckError(f"{path}: no macro size or pins")
    return macro


def compare_lef(lef_path, base_path):
    """The abstract against a base's: the same size and pins, shape for
    shape; the obstructions compared layer by layer and listed where they
    differ."""
    print(f"views check: LEF {lef_path} against {base_path}")
    abstract = read_lef(lef_path)
    base = read_lef(base_path)
    judge(abstract["size"] == base["size"], f"size {abstract['size']} against {base['size']}")
    names = set(abstract["pins"]) | set(base["pins"])
    differing = sorted(name for name in names if abstract["pins"].get(name) != base["pins"].get(name))
    judge(not differing, f"pins: {len(abstract['pins'])} against {len(base['pins'])}, "
          + (f"{len(differing)} differ, such as {differing[:5]}" if differing else "every pin's direction, use and shapes equal"))
    for layer in sorted(set(abstract["obstructions"]) | set(base["obstructions"])):
        ours = sorted(map(tuple, abstract["obstructions"].get(layer, [])))
        theirs = sorted(map(tuple, base["obstructions"].get(layer, [])))
        if ours != theirs:
            note(f"obstructions on {layer}: {len(ours)} rectangles against {len(theirs)}, "
                 f"{len(set(ours) - set(theirs))} new, {len(set(theirs) - set(ours))} gone")
        else:
            print(f"pass  obstructions on {layer}: {len(ours)} rectangles, equal")


def read_def(path):
    """Die, pins, M9 supply stripes and the routed wires by layer."""
    layout = {"die": None, "pins": {}, "stripes": {}, "wires": {}}
    section = None
    pin = None
    shapes = []
    net = None
    with opened(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "UNITS":
                scale = float(fields[3])
            elif keyword == "DIEAREA":
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif keyword in ("PINS", "SPECIALNETS", "NETS"):
                section = keyword
            elif keyword == "END" and len(fields) > 1 and fields[1] == section:
                section = None
            elif section == "PINS":
                if keyword == "-":
                    pin = fields[1]
                    direction = re.search(r"\+ DIRECTION (\S+)", line)
                    use = re.search(r"\+ USE (\S+)", line)
                    layout["pins"][pin] = {"direction": direction.group(1) if direction else None,
                                           "use": use.group(1) if use else None, "shapes": []}
                    shapes = []
                elif keyword == "+" and fields[1] == "LAYER":
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                    shapes.append((fields[2], *numbers[-4:]))
                elif keyword == "+" and fields[1] in ("PLACED", "FIXED"):
                    x, y = [float(value) / scale for value in re.findall(r"-?\d+", line)[:2]]
                    if fields[-2] != "N" and fields[-1] != "N":
                        raise CheckError(f"{path}: pin {pin} is not in orientation N")
                    for layer, left, bottom, right, top in shapes:
                        layout["pins"][pin]["shapes"].append((layer, x + left, y + bottom, x + right, y + top))
            elif section == "SPECIALNETS":
                if keyword == "-":
                    net = fields[1]
                match = re.search(r"(?:ROUTED|NEW) (M[89]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = float(width) / 2
                    values = sorted([float(x1), float(x2)]), sorted([float(y1), float(y2)])
                    if values[0][0] == values[0][1]:
                        box = (values[0][0] - half, values[1][0], values[0][1] + half, values[1][1])
                    else:
                        box = (values[0][0], values[1][0] - half, values[0][1], values[1][1] + half)
                    layout["stripes"].setdefault((net, layer), []).append(tuple(value / scale for value in box))
            elif section == "NETS":
                match = re.search(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) (?:\d+ )?\) (?:\( (\d+|\*) (\d+|\*) (?:\d+ )?\))?", line)
                if match:
                    layer, x1, y1, x2, y2 = match.groups()
                    points = layout["wires"].setdefault(layer, [])
                    points.append((float(x1) / scale, float(y1) / scale))
                    if x2 is not None:
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        points.append(((float(x1) + float(x2)) / 2 / scale, (float(y1) + float(y2)) / 2 / scale))
                        points.append((float(x2) / scale, float(y2) / scale))
    if layout["die"] is None or not layout["pins"] or not layout["wires"]:
        raise CheckError(f"{path}: no die area, pins or routed wires")
    return layout


def edge_of(box, width, height):
    left, bottom, right, top = box
    edges = []
    if abs(left) < 1e-6:
        edges.append("west")
    if abs(right - width) < 1e-6:
        edges.append("east")
    if abs(bottom) < 1e-6:
        edges.append("south")
    if abs(top - height) < 1e-6:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "none"


def same_box(first, second):
    return all(abs(a - b) < 0.0015 for a, b in zip(first, second))


def check_lef(lef_path, def_path):
    print(f"views check: LEF {lef_path} against DEF {def_path}")
    abstract = read_lef(lef_path)
    layout = read_def(def_path)
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    judge((left, bottom) == (0.0, 0.0) and same_box(abstract["size"], (width, height)),
          f"die size: LEF {abstract['size'][0]} x {abstract['size'][1]} um, DEF {width} x {height} um")

    # Pins: names, directions, layers, places and edges
    signal = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    judge(signal == lef_signal, f"signal pins: {len(lef_signal)} in the LEF, {len(signal)} in the DEF"
          + (f", differing: {sorted(signal ^ lef_signal)[:5]}" if signal != lef_signal else ""))
    moved = []
    edges = {}
    for name in sorted(signal & lef_signal):
        lef_pin = abstract["pins"][name]
        def_pin = layout["pins"][name]
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if (lef_pin["direction"] != def_pin["direction"] or len(lef_shapes) != len(def_shapes)
                or any(a[0] != b[0] or not same_box(a[1:], b[1:]) for a, b in zip(lef_shapes, def_shapes))):
            moved.append(name)
            continue
        for layer, *box in lef_shapes:
            key = (edge_of(box, width, height), layer)
            edges[key] = edges.get(key, 0) + 1
    compared = len(signal & lef_signal)
    judge(not moved, f"pin direction, layer and shape the same in both views: {compared - len(moved)} of {compared}"
          + (f", differing: {', '.join(moved[:5])}" if moved else ""))
    judge(not any(edge == "none" for edge, _ in edges),
          "every signal pin on an edge of the die")
    for (edge, layer), count in sorted(edges.items()):
        print(f"views check: {count:4d} pins on the {edge} edge, {layer}")

    # Supply pins on the M9 straps
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = abstract["pins"].get(supply)
        def_pin = layout["pins"].get(supply)
        stripes = sorted(layout["stripes"].get((supply, "M9"), []))
        if lef_pin is None or def_pin is None:
            judge(False, f"{supply}: a pin in both views")
            continue
        lef_boxes = sorted(tuple(shape[1:]) for shape in lef_pin["shapes"] if shape[0] == "M9")
        def_boxes = sorted(tuple(shape[1:]) for shape in def_pin["shapes"] if shape[0] == "M9")
        judge(lef_pin["use"] == use and len(lef_boxes) == len(lef_pin["shapes"]) and lef_boxes
              and len(lef_boxes) == len(def_boxes) and all(same_box(a, b) for a, b in zip(lef_boxes, def_boxes))
              and len(lef_boxes) == len(stripes) and all(same_box(a, b) for a, b in zip(lef_boxes, stripes)),
              f"{supply}: {len(lef_boxes)} M9 shapes in the LEF, {len(def_boxes)} in the DEF pin, "
              f"{len(stripes)} M9 straps in the DEF")
        print(f"views check: {supply} straps on M9 at x = "
              + ", ".join(f"{(box[0] + box[2]) / 2:g}" for box in lef_boxes) + " um")

    # Obstructions: the M8 supply straps under them
    straps = [box for (net, layer), boxes in layout["stripes"].items() if layer == "M8" for box in boxes]
    bare = [box for box in straps if not any(x1 <= box[0] + 0.001 and box[2] - 0.001 <= x2 and y1 <= box[1] + 0.001
                                            and box[3] - 0.001 <= y2 for x1, y1, x2, y2 in abstract["obstructions"].get("M8", []))]
    judge(straps and not bare, f"M8: {len(straps)} supply straps of the DEF, {len(bare)} outside the LEF's obstructions")

    # Obstructions: every routed wire of the DEF lies under the LEF's
    # obstruction of its layer, apart from the wires that reach the pins
    size = OBSTRUCTION_GRID_UM
    columns = int(width / size) + 2
    rows = int(height / size) + 2
    pin_free = numpy.zeros((rows, columns), dtype=bool)
    clearance = int(PIN_CLEARANCE_UM / size) + 1
    for name in signal:
        for layer, x1, y1, x2, y2 in layout["pins"][name]["shapes"]:
            pin_free[max(0, int(y1 / size) - clearance):int(y2 / size) + clearance + 1,
                     max(0, int(x1 / size) - clearance):int(x2 / size) + clearance + 1] = True
    for layer in sorted(layout["wires"], key=lambda name: int(name[1:])):
        covered = numpy.zeros((rows, columns), dtype=bool)
        for x1, y1, x2, y2 in abstract["obstructions"].get(layer, []):
            covered[int(y1 / size):int(y2 / size) + 1, int(x1 / size):int(x2 / size) + 1] = True
        points = numpy.array(layout["wires"][layer])
        column = numpy.clip((points[:, 0] / size).astype(int), 0, columns - 1)
        row = numpy.clip((points[:, 1] / size).astype(int), 0, rows - 1)
        open_points = ~covered[row, column] & ~pin_free[row, column]
        judge(layer in abstract["obstructions"] and not open_points.any(),
              f"{layer}: {len(points)} wire points of the DEF, {int(open_points.sum())} outside the LEF's "
              f"{len(abstract['obstructions'].get(layer, []))} obstructions")
    return abstract


def check_route(top_def, drc, abstract):
    """A top with the block as a macro routes to every pin with no DRC
    violation: the obstructions leave each pin its access."""
    with opened(drc) as source:
        violations = sum(1 for line in source if line.startswith("violation type"))
    origin = None
    nets = {}
    section = None
    net = None
    with opened(top_def) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                scale = float(fields[3])
            elif fields[0] in ("COMPONENTS", "NETS"):
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
            elif section == "COMPONENTS" and fields[0] == "-" and fields[1] == "u_block":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match or match.group(3) != "N":
                    raise CheckError(f"{top_def}: the block is not placed in orientation N")
                origin = (float(match.group(1)) / scale, float(match.group(2)) / scale)
            elif section == "NETS":
                if fields[0] == "-":
                    net = fields[1]
                    pins = re.findall(r"\( u_block (\S+) \)", line)
                    nets[net] = {"pins": [pin.replace("\\", "") for pin in pins], "points": []}
                match = re.search(r"(?:ROUTED|NEW) \S+ (.*)", line)
                if match and net is not None:
                    previous = None
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(1)):
                        x = previous[0] if x == "*" else float(x) / scale
                        y = previous[1] if y == "*" else float(y) / scale
                        previous = (x, y)
                        nets[net]["points"].append(previous)
    if origin is None or not nets:
        raise CheckError(f"{top_def}: no placed block or nets")
    reached = 0
    missed = []
    signal = [name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signal:
        found = [net for net, entry in nets.items() if name in entry["pins"]]
        shapes = abstract["pins"][name]["shapes"]
        hit = any(any(left - 0.05 <= x - origin[0] <= right + 0.05 and bottom - 0.05 <= y - origin[1] <= top + 0.05
                      for _, left, bottom, right, top in shapes)
                  for net in found for x, y in nets[net]["points"])
        if hit:
            reached += 1
        else:
            missed.append(name)
    judge(not missed and violations == 0,
          f"a top routes to {reached} of {len(signal)} pins of the LEF view, {violations} DRC violations"
          + (f"; not reached: {', '.join(missed[:5])}" if missed else ""))


# Timing figures

GROUPS = [
    ("tone inputs", "input", r"tone_(valid|last|i|q|symbol|index)(\[\d+\])?"),
    ("grid_ready", "input", r"grid_ready"),
    ("AXI inputs", "input", r"s_axi_\w+(\[\d+\])?"),
    ("resets", "input", r"rst_n|aresetn"),
    ("scan inputs", "input", r"scan_(en|mode|in)(\[\d+\])?"),
    ("tone_ready", "output", r"tone_ready"),
    ("grid outputs", "output", r"grid_\w+(\[\d+\])?"),
    ("AXI outputs", "output", r"s_axi_\w+(\[\d+\])?"),
    ("scan outputs", "output", r"scan_out(\[\d+\])?"),
]


def read_figures(path):
    """Figures of one timing session of scripts/views_timing.tcl."""
    figures = {"ports": {}, "insertion": {}}
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            value = lambda text: None if text == "none" else float(text)
            if fields[0] == "port" and len(fields) == 5:
                figures["ports"][(fields[1], fields[3])] = (fields[2], value(fields[4]))
            elif fields[0] == "insertion" and len(fields) == 7:
                figures["insertion"][tuple(fields[1:4])] = (float(fields[4]), float(fields[5]), int(fields[6]))
            elif len(fields) == 2:
                figures[fields[0]] = value(fields[1])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("setup_wns", "hold_wns"):
        if key not in figures:
            raise CheckError(f"{path}: no {key}")
    if not figures["ports"]:
        raise CheckError(f"{path}: no port slacks")
    return figures


def group_slacks(figures):
    """Worst setup and hold slack of each port group, None where untimed."""
    worst = {}
    placed = set()
    for (side, port), (direction, slack) in figures["ports"].items():
        for name, group_direction, pattern in GROUPS:
            if direction == group_direction and re.fullmatch(pattern, port):
                placed.add(port)
                if slack is not None:
                    key = (name, side)
                    worst[key] = slack if key not in worst else min(worst[key], slack)
                break
        else:
            if direction != "clock":
                raise CheckError(f"port {port} is in no group")
    return worst

# Port groups that a mode's Liberty view must time: the scan ports carry
# arcs in shift alone
MODE_GROUPS = {"shift": ("scan inputs", "scan outputs")}


def fmt(value):
    return "untimed" if value is None else f"{value:+.1f}"


def read_arrivals(path):
    """Early and late clock arrival at each reference pin of an SDC view."""
    spread = {}
    with opened(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            spread[fields[1]] = max(spread.get(fields[1], 0.0), float(fields[3]) - float(fields[2]))
    if not spread:
        raise CheckError(f"{path}: no reference pins")
    return spread


def check_sdc(check_dir, views_dir, mode, corner):
    """The SDC view against the project's constraints, in the timer that
    wrote it. Inputs are the same. An output may be worse by up to the spread
    of early and late arrival at its reference pin: that pin shares its clock
    path with the launching register, whose reconvergence credit the number
    of the view cannot carry."""
    source = read_figures(f"{check_dir}/sdc_{mode}_{corner}_source.txt")
    view = read_figures(f"{check_dir}/sdc_{mode}_{corner}_view.txt")
    spread = read_arrivals(f"{views_dir}/work/{mode}_{corner}.arrivals")
    credit = max(spread.values())
    if set(source["ports"]) != set(view["ports"]):
        raise CheckError(f"SDC {mode} {corner}: the two runs time different ports")
    worst_input = 0.0
    worst_output = 0.0
    wrong = []
    for key, (direction, before) in sorted(source["ports"].items()):
        after = view["ports"][key][1]
        if direction == "clock":
            continue
        if (before is None) != (after is None):
            wrong.append(f"{key[1]} {key[0]} {fmt(before)} to {fmt(after)}")
            continue
        if before is None:
            continue
        if direction == "input":
            worst_input = max(worst_input, abs(after - before))
            if abs(after - before) > SDC_TOLERANCE_PS:
                wrong.append(f"{key[1]} {key[0]} {before:+.3f} to {after:+.3f}")
        else:
            worst_output = max(worst_output, before - after)
            if not -SDC_TOLERANCE_PS <= before - after <= credit + SDC_TOLERANCE_PS:
                wrong.append(f"{key[1]} {key[0]} {before:+.3f} to {after:+.3f}")
    timed = sum(1 for direction, slack in source["ports"].values() if direction != "clock" and slack is not None)
    judge(not wrong, f"SDC view {mode} {corner}: {timed} port checks, inputs within {worst_input:.3f} ps, "
          f"outputs up to {worst_output:.1f} ps worse (at most {credit:.1f} ps)"
          + (f"; outside: {'; '.join(wrong[:4])}" if wrong else ""))
    for side in ("setup_wns", "hold_wns"):
        judge(source[side] is not None and view[side] is not None
              and -SDC_TOLERANCE_PS <= source[side] - view[side] <= credit + SDC_TOLERANCE_PS,
              f"SDC view {mode} {corner}, {side.replace('_', ' ')}: {fmt(source[side])} ps with the project's "
              f"constraints, {fmt(view[side])} ps with the view")


def liberty_insertion(path):
    """The clock tree path delays of each clock pin at the lowest slew."""
    found = {}
    pin = None
    kind = None
    with opened(path) as source:
        text = source.read()
    for match in re.finditer(r'pin\("(\w+)"\)|timing_type : (min|max)_clock_tree_path;|cell_rise\(\w+\) \{\s*values\("([-0-9.]+)', text):
        if match.group(1):
            pin = match.group(1)
            kind = None
        elif match.group(2):
            kind = match.group(2)
        elif match.group(3) and kind:
            found[(pin, kind)] = float(match.group(3))
            kind = None
    if not found:
        raise CheckError(f"{path}: no clock tree paths")
    return found


def held_ports(path):
    """Ports that an SDC view holds by case analysis."""
    held = set()
    with opened(path) as source:
        for line in source:
            if line.startswith("set_case_analysis"):
                held.update(name for _, name in objects_of(line))
    return held


def objects_of(text):
    return [(kind, name) for kind, body in re.findall(r"get_(ports|pins)\s+\{([^}]*)\}", text)
            for name in body.split()]


def check_liberty(check_dir, views_dir, top, mode, corner):
    """A mode's Liberty view as a cell in a wrapper against the block's flat
    timing, both in the same timer with the mode's SDC view. Ports held by
    case analysis are left out, and the resets are shown but not judged: their
    bound ignores the clock latency, which the cell's setup arc holds. The
    mode's own ports must be timed on both sides."""
    flat = read_figures(f"{check_dir}/flat_{mode}_{corner}.txt")
    cell = read_figures(f"{check_dir}/top_{mode}_{corner}.txt")
    held = held_ports(f"{views_dir}/{top}_{mode}_{corner}.sdc")
    for figures in (flat, cell):
        figures["ports"] = {key: value for key, value in figures["ports"].items() if key[1] not in held}
    flat_worst = group_slacks(flat)
    cell_worst = group_slacks(cell)
    for name, _, _ in GROUPS:
        for side in ("setup", "hold"):
            key = (name, side)
            before = flat_worst.get(key)
            after = cell_worst.get(key)
            if before is None and after is None and name not in MODE_GROUPS.get(mode, ()):
                continue
            text = f"Liberty {mode} {corner}, {name} {side}: flat {fmt(before)} ps, as a cell {fmt(after)} ps"
            if name == "resets":
                note(text + ", not comparable: the bound ignores clock latency, the cell's arc holds it")
            else:
                judge(before is not None and after is not None and abs(after - before) <= LIBERTY_TOLERANCE_PS, text)

    # Clock insertion: the cell's clock tree paths at a sharp edge against
    # the nominal arrivals at every flop, latch and SRAM of the flat block
    insertion = liberty_insertion(f"{views_dir}/{top}_{'shift_' if mode == 'shift' else ''}{corner}.lib")
    for clock in ("clk", "aclk"):
        sinks = [value for (label, name, _), value in flat["insertion"].items() if label == "nominal" and name == clock]
        if not sinks:
            judge(False, f"Liberty {mode} {corner}, {clock}: no nominal insertion in the flat run")
            continue
        measured = {"min": min(value[0] for value in sinks), "max": max(value[1] for value in sinks)}
        for kind in ("min", "max"):
            modelled = insertion.get((clock, kind))
            ok = modelled is not None and abs(modelled - measured[kind]) <= CLOCK_TOLERANCE_PS
            judge(ok, f"Liberty {mode} {corner}, {clock} insertion {kind}: flat {measured[kind]:.1f} ps, "
                  f"in the cell {fmt(modelled)} ps")


def check_signoff(check_dir, report_path, def_path, mode, corner):
    """The netlist and SPEF views against the sign-off run's slack."""
    with opened(report_path) as source:
        report = json.load(source)
    digest = hashlib.sha256()
    with open(def_path, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    # The run's own layout: an ECO's run also names its start layout
    signed = [value for name, value in report.get("inputs", {}).items()
              if os.path.normpath(name) == os.path.normpath(def_path)]
    if signed != [digest.hexdigest()]:
        raise CheckError(f"{report_path} is the sign-off of another layout than {def_path}")
    flat = read_figures(f"{check_dir}/signoff_{mode}_{corner}.txt")
    judge(flat.get("unannotated_loaded") == 0,
          f"netlist and SPEF {mode} {corner}: every net with a load has parasitics "
          f"({int(flat.get('unannotated_dangling') or 0)} nets with a driver alone have none)")
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in report.get("figures", {}):
            raise CheckError(f"{report_path}: no figure {key}")
        signed_off = report["figures"][key] * 1000
        measured = flat[f"{side}_wns"]
        ok = measured is not None and abs(measured - signed_off) <= SIGNOFF_TOLERANCE_PS
        judge(ok, f"netlist and SPEF {mode} {corner}, {side}: {fmt(measured)} ps, sign-off {signed_off:+.1f} ps")


def write_wrapper(netlist, output):
    """A top with the block as one cell and the same ports."""
    with opened(netlist) as source:
        text = source.read(1 << 20)
    header = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\);", text)
    if not header:
        raise CheckError(f"{netlist}: no module header")
    name = header.group(1)
    ports = [port.strip() for port in header.group(2).split(",")]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text[header.end():], re.M):
        declarations[match.group(3)] = f"{match.group(1)} {match.group(2) or ''}{match.group(3)};"
    if set(declarations) != set(ports):
        raise CheckError(f"{netlist}: ports and declarations differ")
    with open(output, "w") as wrapper:
        wrapper.write(f"// {name} as one cell, generated by make views-check from the netlist view\n")
        wrapper.write(f"module {name}_top ({', '.join(ports)});\n")
        for port in ports:
            wrapper.write(f"  {declarations[port]}\n")
        connections = ",\n    ".join(f".{port}({port})" for port in ports)
        wrapper.write(f"  {name} u_block (\n    {connections});\nendmodule\n")
    print(f"views check: wrapper {output} with {len(ports)} ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--route", help="DEF of a top routed to the LEF view")
    parser.add_argument("--route-drc", help="its detailed router's DRC report")
    parser.add_argument("--views", help="folder of the views")
    parser.add_argument("--check", help="folder of the timing sessions")
    parser.add_argument("--top", default="focsani")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--signoff", help="report.json of the sign-off run of this layout")
    parser.add_argument("--wrapper", help="write the wrapper of the netlist view and stop")
    parser.add_argument("--netlist")
    parser.add_argument("--base-lef", help="compare --lef with this abstract of the base and stop")
    arguments = parser.parse_args()
    try:
        if arguments.wrapper:
            write_wrapper(arguments.netlist, arguments.wrapper)
            return 0
        if arguments.base_lef:
            compare_lef(arguments.lef, arguments.base_lef)
            if failures:
                print(f"views check: FAIL, {failures} failed")
                return 1
            print("views check: LEF PASS")
            return 0
        if arguments.lef:
            abstract = check_lef(arguments.lef, arguments.layout)
            if arguments.route:
                check_route(arguments.route, arguments.route_drc, abstract)
        if arguments.check:
            for mode in arguments.modes.split():
                for corner in arguments.corners.split():
                    print(f"views check: {mode} at {corner}")
                    check_sdc(arguments.check, arguments.views, mode, corner)
                    check_signoff(arguments.check, arguments.signoff, arguments.layout, mode, corner)
            for mode in arguments.modes.split():
                for corner in arguments.corners.split():
                    check_liberty(arguments.check, arguments.views, arguments.top, mode, corner)
    except CheckError as error:
        judge(False, str(error))
    if failures:
        print(f"views check: FAIL, {failures} failed")
        return 1
    print("views check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
