# Cell areas, cut crossings and tracks of an SRAM-row floorplan

import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_map import COMPONENT, CONNECTION, PLACEMENT, Unreadable, assign_units, read_lefs, section, unit_of  # noqa: E402

# Vertical cuts every this many um from the core's left edge
CUT_PITCH = 5.0
# Busiest cuts listed in each region, and contributors listed at each
BUSIEST = 6
CONTRIBUTORS = 5
# Buffers and inverters followed from an SRAM pin to its channel register
SRAM_PIN_DEPTH = 4
# Logic levels followed from a channel register to the next registers
TRACE_DEPTH = 12
# Distance inside a pin edge of the cut that counts the wires leaving it, in um
EDGE_CUT = 0.5

PAIR = re.compile(r"u_sram_b([01])_(\d+)[./]u_macro$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
BIT = re.compile(r"\\?\[\d+\\?\]")
FLOP = ("DFF", "SDF")
PASS = ("BUF", "HB", "INV", "CKBUF", "CKINV")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise Unreadable("%s is not set" % name)
    return value


def read_text(path):
    with open(path) as handle:
        return handle.read()


# Tcl settings of the form "set NAME VALUE" or "set NAME {LIST}"
def tcl_setting(text, name, path):
    match = re.search(r"^\s*set\s+%s\s+(\{[^}]*\}|\S+)" % name, text, re.M)
    if not match:
        raise Unreadable("no %s in %s" % (name, path))
    return match.group(1).strip("{}").split()


# Straight wires of one routed net: horizontal ones as (layer, y, x0, x1),
# vertical ones as (layer, x, y0, y1), in database units
def straight_wires(routing):
    wires = []
    risers = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        words = piece.split(None, 1)
        if len(words) < 2 or words[0] not in HORIZONTAL + VERTICAL:
            continue
        points = []
        last_x = last_y = None
        for x, y in POINT.findall(words[1].split("RECT")[0]):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y))
            last_x, last_y = x, y
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and x0 != x1 and words[0] in HORIZONTAL:
                wires.append((words[0], y0, min(x0, x1), max(x0, x1)))
            elif x0 == x1 and y0 != y1 and words[0] in VERTICAL:
                risers.append((words[0], x0, min(y0, y1), max(y0, y1)))
    return wires, risers


class Layout:
    def __init__(self, path, masters):
        text = read_text(path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise Unreadable("no UNITS DISTANCE MICRONS line")
        self.dbu = float(units.group(1))

        # Core from the rows
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        if not rows:
            raise Unreadable("no ROW lines")
        self.row_height = None
        lefts, rights, bottoms = [], [], []
        for x, y, count, _, step, _ in rows:
            lefts.append(int(x))
            rights.append(int(x) + int(count) * int(step))
            bottoms.append(int(y))
        bottoms.sort()
        self.row_height = (bottoms[1] - bottoms[0]) / self.dbu
        self.core = (min(lefts) / self.dbu, bottoms[0] / self.dbu, max(rights) / self.dbu,
                     (bottoms[-1]) / self.dbu + self.row_height)

        # Components: master, box in um
        self.cells = {}
        for statement in section(text, "COMPONENTS").split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise Unreadable("unparsed component: %s" % statement[:80])
            name, master, rest = match.groups()
            if master not in masters or masters[master]["size"] is None:
                raise Unreadable("no LEF size for master %s of %s" % (master, name))
            placed = PLACEMENT.search(rest)
            if not placed:
                raise Unreadable("component %s has no placement" % name)
            width, height = masters[master]["size"]
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(placed.group(1)) / self.dbu
            y = int(placed.group(2)) / self.dbu
            self.cells[name] = (master, x, y, x + width, y + height)

        # Nets: pins, and the horizontal routed wires
        self.nets = []
        self.net_names = []
        self.wires = []
        self.risers = []
        self.pin_nets = defaultdict(dict)
        routed = 0
        for statement in section(text, "NETS").split(";"):
            parts = re.split(r"\s\+\s", statement, maxsplit=1)
            pins = CONNECTION.findall(parts[0])
            if not pins:
                continue
            name = parts[0].split()[1]
            self.nets.append(pins)
            self.net_names.append(name)
            for cell, pin in pins:
                self.pin_nets[cell][pin] = len(self.nets) - 1
            wires, risers = straight_wires(parts[1]) if len(parts) > 1 else ([], [])
            if len(parts) > 1 and "ROUTED" in parts[1]:
                routed += 1
            self.wires.append([(layer, y / self.dbu, x0 / self.dbu, x1 / self.dbu) for layer, y, x0, x1 in wires])
            self.risers.append([(layer, x / self.dbu, y0 / self.dbu, y1 / self.dbu) for layer, x, y0, y1 in risers])
        if routed == 0:
            raise Unreadable("no routed net in %s: the crossings need a routed layout" % path)
        self.routed = routed


def area(box):
    return (box[3] - box[1]) * (box[4] - box[2])


def centre(box):
    return ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)


def unit_table(title, cells, units, layout):
    totals = Counter()
    for name in cells:
        totals[units[name]] += area(layout.cells[name])
    text = ", ".join("%s %.1f" % (unit, value) for unit, value in totals.most_common())
    print("%s: %.1f um2 (%s)" % (title, sum(totals.values()), text or "no cells"))
    return totals


def main():
    try:
        layout_path = environment("PLAN_DEF")
        platform = environment("PLATFORM_DIR")
        settings_path = environment("PLAN_SETTINGS")
        pdn_path = environment("PLAN_PDN")
        compact = [float(value) for value in environment("PLAN_CORE").split()]
        if len(compact) != 2:
            raise Unreadable("PLAN_CORE gives %d numbers, not the core's width and height" % len(compact))
        settings = read_text(settings_path)
        halo = float(tcl_setting(settings, "macro_halo", settings_path)[0])
        adjustments = tcl_setting(settings, "route_layer_adjustments", settings_path)
        pdn = read_text(pdn_path)
        tracks_text = read_text(os.path.join(platform, "openRoad", "make_tracks.tcl"))
        tech = read_text(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
        print("plan cuts: reading the kit's LEF files in %s/lef" % platform)
        masters = read_lefs(os.path.join(platform, "lef"))
        print("plan cuts: reading %s" % layout_path)
        layout = Layout(layout_path, masters)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print("plan cuts: FAIL, %s" % error)
        return 1

    core_left, core_bottom, core_right, core_top = layout.core
    print("plan cuts: core %.3f x %.3f um at (%.3f, %.3f), %d nets of which %d routed" % (
        core_right - core_left, core_top - core_bottom, core_left, core_bottom, len(layout.nets), layout.routed))

    # SRAM pairs, west (bank 0) and east (bank 1)
    pairs = defaultdict(dict)
    for name, box in layout.cells.items():
        match = PAIR.search(name)
        if match and masters[box[0]]["class"] == "BLOCK":
            pairs[int(match.group(2))][int(match.group(1))] = name
    if not pairs or any(len(banks) != 2 for banks in pairs.values()):
        print("plan cuts: FAIL, SRAMs do not form facing pairs (%s)" % dict(pairs))
        return 1
    srams = [layout.cells[pairs[index][bank]] for index in sorted(pairs) for bank in (0, 1)]
    sram_bottom = min(box[2] for box in srams)
    sram_top = max(box[4] for box in srams)
    band_top = sram_bottom - halo

    logic = {}
    for name, box in layout.cells.items():
        if masters[box[0]]["class"] == "BLOCK" or box[0].startswith(PHYSICAL):
            continue
        logic[name] = box
    units, unreached = assign_units(layout, masters, {name: (box[0],) + centre(box) for name, box in logic.items()})
    for name in logic:
        if name.startswith("spare_"):
            units[name] = "spare"
    print("plan cuts: %d logic cells, units from names, ports and nets; %d reached no unit" % (len(logic), unreached))

    # Item 1: cell area of each region
    print()
    print("== Cell area by region (logic cells, spares and ties; taps, fill and decaps left out)")
    print("SRAM row %.3f to %.3f um, logic band %.3f to %.3f um (%.2f um to the SRAM halo)" % (
        sram_bottom, sram_top, core_bottom, band_top, band_top - core_bottom))
    columns = []
    start = core_left
    for index in sorted(pairs):
        west = layout.cells[pairs[index][0]]
        east = layout.cells[pairs[index][1]]
        columns.append(("gap %d" % index, start, west[1]))
        columns.append(("channel %d" % index, west[3], east[1]))
        start = east[3]
    columns.append(("gap %d" % len(pairs), start, core_right))
    print("%-10s %9s %9s %7s %10s %10s %6s" % ("column", "x0_um", "x1_um", "width", "rows_um2", "cells_um2", "fill"))
    column_cells = {}
    for label, x0, x1 in columns:
        inside = [name for name, box in logic.items() if x0 <= centre(box)[0] < x1 and centre(box)[1] >= sram_bottom]
        column_cells[label] = inside
        # Rows clear of the halos: a column on a core edge has one halo
        halos = sum(1 for edge in (x0, x1) if core_left + 1e-6 < edge < core_right - 1e-6)
        usable = max(0.0, x1 - x0 - halos * halo) * (sram_top - sram_bottom)
        cell_area = sum(area(logic[name]) for name in inside)
        print("%-10s %9.3f %9.3f %7.3f %10.1f %10.1f %5.1f%%" % (
            label, x0, x1, x1 - x0, usable, cell_area, 100 * cell_area / usable if usable else 0.0))
    for label, _, _ in columns:
        unit_table(label, column_cells[label], units, layout)

    band = [name for name, box in logic.items() if centre(box)[1] < sram_bottom]
    band_rows = (core_right - core_left) * (band_top - core_bottom)
    totals = unit_table("band", band, units, layout)
    print("band rows %.1f um2, cells %.1f um2, fill %.1f%%" % (band_rows, sum(totals.values()), 100 * sum(totals.values()) / band_rows))
    print("%-14s %9s %8s %8s %8s" % ("unit in band", "area_um2", "x10_um", "x50_um", "x90_um"))
    for unit, _ in totals.most_common():
        spread = sorted((centre(logic[name])[0], area(logic[name])) for name in band if units[name] == unit)
        marks = []
        running = 0.0
        whole = sum(value for _, value in spread)
        for share in (0.1, 0.5, 0.9):
            running = 0.0
            for x, value in spread:
                running += value
                if running >= share * whole:
                    marks.append(x - core_left)
                    break
        print("%-14s %9.1f %8.1f %8.1f %8.1f" % (unit, whole, *marks))

    # Item 1: channel registers of each pair and the logic across them
    print()
    print("== Channel registers, the registers that feed and take their data, and the wires at the pin edges")
    print("(x from the core's left edge; a register's unit is the first part of its name)")

    def pin_is_output(cell, pin):
        return pin in masters[layout.cells[cell][0]]["outputs"]

    # Registers reached from a set of registers through logic, forward from
    # their outputs or back from their inputs
    def registers_across(start, forward):
        found = Counter()
        places = defaultdict(list)
        seen = set(start)
        frontier = list(start)
        for _ in range(TRACE_DEPTH):
            following = []
            for cell in frontier:
                for pin, net in layout.pin_nets[cell].items():
                    if pin_is_output(cell, pin) != forward:
                        continue
                    for other, other_pin in layout.nets[net]:
                        if other in seen or other not in logic or pin_is_output(other, other_pin) == forward:
                            continue
                        if units[other] == "spare":
                            continue
                        seen.add(other)
                        if layout.cells[other][0].startswith(FLOP):
                            owner = unit_of(other) or units[other]
                            found[owner] += 1
                            places[owner].append(centre(logic[other])[0] - core_left)
                        else:
                            following.append(other)
            frontier = following
        return ", ".join("%s %d at x %.0f" % (unit, count, sum(places[unit]) / len(places[unit]))
                         for unit, count in found.most_common(CONTRIBUTORS)) or "none"

    for index in sorted(pairs):
        registers = {"read": set(), "write": set()}
        for bank in (0, 1):
            sram = pairs[index][bank]
            for pin, net in layout.pin_nets[sram].items():
                side = "read" if pin_is_output(sram, pin) else "write"
                frontier = [net]
                for _ in range(SRAM_PIN_DEPTH):
                    following = []
                    for current in frontier:
                        for cell, other in layout.nets[current]:
                            if cell in ("PIN", sram) or cell not in logic:
                                continue
                            master = layout.cells[cell][0]
                            if master.startswith(FLOP):
                                registers[side].add(cell)
                            elif master.startswith(PASS) and pin_is_output(cell, other) == (side == "write"):
                                following += [n for p, n in layout.pin_nets[cell].items()
                                              if pin_is_output(cell, p) != (side == "write")]
                    frontier = following
        west = layout.cells[pairs[index][0]]
        east = layout.cells[pairs[index][1]]
        print("pair %d (x %.1f to %.1f um): %d read capture registers, %d address and write registers" % (
            index, west[1] - core_left, east[3] - core_left, len(registers["read"]), len(registers["write"])))
        print("  capture side, registers fed from the capture registers: %s" % registers_across(registers["read"], True))
        print("  write side, registers feeding the address and write registers: %s" % registers_across(registers["write"], False))

        # Wires at the pin edges: M4 across a cut inside each edge, and
        # vertical wires across the row's bottom between the pin edges
        for label, edge in (("west", west[3] + EDGE_CUT), ("east", east[1] - EDGE_CUT)):
            layers = Counter(layer for wires in layout.wires for layer, y, x0, x1 in wires
                             if x0 < edge < x1 and y >= sram_bottom)
            print("  %s pin edge, wires across x %.2f: %s" % (label, edge - core_left,
                                                          ", ".join("%s %d" % item for item in sorted(layers.items()))))
        layers = Counter(layer for risers in layout.risers for layer, x, y0, y1 in risers
                         if west[3] < x < east[1] and y0 < sram_bottom < y1)
        print("  channel floor, vertical wires across y %.2f: %s" % (
            sram_bottom, ", ".join("%s %d" % item for item in sorted(layers.items()))))

    # Item 2: nets whose routed wires cross each vertical cut
    print()
    print("== Nets crossing vertical cuts every %.0f um (routed horizontal wires on M2, M4 and M6)" % CUT_PITCH)
    cuts = [core_left + CUT_PITCH * step for step in range(1, int((core_right - core_left) / CUT_PITCH) + 1)]
    crossing = {"band": defaultdict(set), "row": defaultdict(set)}
    by_layer = {"band": defaultdict(Counter), "row": defaultdict(Counter)}
    for index, wires in enumerate(layout.wires):
        for layer, y, x0, x1 in wires:
            region = "band" if y < sram_bottom else "row"
            first = int(math.floor((x0 - core_left) / CUT_PITCH)) + 1
            last = int(math.ceil((x1 - core_left) / CUT_PITCH)) - 1
            for step in range(max(first, 1), min(last, len(cuts)) + 1):
                cut = cuts[step - 1]
                if x0 < cut < x1:
                    crossing[region][step].add(index)
                    by_layer[region][step][layer] += 1

    # Driver and loads of each net
    def net_label(index):
        driver = None
        loads = Counter()
        for cell, pin in layout.nets[index]:
            if cell == "PIN":
                loads["port"] += 1
                continue
            if cell not in logic:
                if masters[layout.cells[cell][0]]["class"] == "BLOCK":
                    if pin_is_output(cell, pin):
                        driver = "SRAM"
                    else:
                        loads["SRAM"] += 1
                continue
            if pin_is_output(cell, pin):
                driver = units[cell]
            else:
                loads[units[cell]] += 1
        load = loads.most_common(1)[0][0] if loads else "none"
        return "%s>%s" % (driver or "port", load)

    # Bus of a net: the register or port that drives it, bit index left out
    def bus_of(index):
        if layout.net_names[index].startswith("clknet"):
            return "clock tree"
        for cell, pin in layout.nets[index]:
            if cell == "PIN":
                continue
            if cell in logic and pin_is_output(cell, pin):
                if layout.cells[cell][0].startswith(FLOP) and unit_of(cell):
                    return BIT.sub("[]", cell.replace("\\", "").split("$")[0])
                return "%s logic" % units[cell]
            if cell not in logic and pin_is_output(cell, pin):
                return "SRAM %s" % BIT.sub("[]", pin)
        ports = [pin for cell, pin in layout.nets[index] if cell == "PIN"]
        return "port %s" % BIT.sub("[]", ports[0]) if ports else "undriven"

    print("%8s %6s %6s %6s %6s %6s %6s %6s %6s" % (
        "cut_x", "band", "M2", "M4", "M6", "row", "M2", "M4", "M6"))
    for step, cut in enumerate(cuts, 1):
        band_layers = by_layer["band"][step]
        row_layers = by_layer["row"][step]
        print("%8.1f %6d %6d %6d %6d %6d %6d %6d %6d" % (
            cut - core_left, len(crossing["band"][step]), band_layers["M2"], band_layers["M4"], band_layers["M6"],
            len(crossing["row"][step]), row_layers["M2"], row_layers["M4"], row_layers["M6"]))
    for region, title in (("band", "logic band"), ("row", "SRAM row")):
        busiest = sorted(crossing[region], key=lambda step: -len(crossing[region][step]))[:BUSIEST]
        print()
        print("busiest cuts in the %s (nets; x from the core's left edge):" % title)
        for step in sorted(busiest):
            nets = crossing[region][step]
            pairs_of = Counter(net_label(index) for index in nets)
            buses = Counter(bus_of(index) for index in nets)
            print("  x %.1f: %d nets; %s" % (cuts[step - 1] - core_left, len(nets),
                                            ", ".join("%s %d" % item for item in pairs_of.most_common(CONTRIBUTORS))))
            print("    driven from: %s" % ", ".join("%s %d" % item for item in buses.most_common(CONTRIBUTORS)))

    # Item 3: horizontal tracks of the compact outline
    print()
    print("== Horizontal tracks across a vertical cut, after rails, straps and the router's reserve")
    pitches = {}
    for layer, offset, pitch in re.findall(r"make_tracks\s+(M\d)\s+.*?-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", tracks_text):
        pitches.setdefault(layer, []).append((float(offset), float(pitch)))
    spacing = {}
    width = {}
    for layer in HORIZONTAL:
        block = re.search(r"^LAYER\s+%s\b(.*?)^END\s+%s\b" % (layer, layer), tech, re.S | re.M)
        if not block:
            print("plan cuts: FAIL, no LAYER %s in the technology LEF" % layer)
            return 1
        width[layer] = float(re.search(r"^\s*WIDTH\s+(\S+)\s*;", block.group(1), re.M).group(1))
        spacing[layer] = float(re.search(r"^\s*SPACING\s+(\S+)\s*;", block.group(1), re.M).group(1))
    reserve = {}
    words = list(adjustments)
    for name, value in zip(words[0::2], words[1::2]):
        span = re.match(r"^M(\d)(?:-M(\d))?$", name)
        if not span:
            print("plan cuts: FAIL, unread layer %s in route_layer_adjustments" % name)
            return 1
        for level in range(int(span.group(1)), int(span.group(2) or span.group(1)) + 1):
            reserve["M%d" % level] = float(value)
    straps = {}
    for layer, strap_width, strap_spacing, strap_pitch, strap_offset in re.findall(
            r"add_pdn_stripe\s+-grid\s+core\s+-layer\s+(M\d)\s+-width\s+(\S+)\s+-spacing\s+(\S+)\s+-pitch\s+(\S+)\s+-offset\s+(\S+)\s*$",
            pdn, re.M):
        straps[layer] = tuple(float(value) for value in (strap_width, strap_spacing, strap_pitch, strap_offset))
    followpins = set(re.findall(r"add_pdn_stripe\s+-grid\s+core\s+-layer\s+(M\d)\s+-width\s+\S+\s+-followpins", pdn))
    print("pitches %s; reserve %s; straps %s; rails on %s" % (
        {layer: [pitch for _, pitch in pitches[layer]] for layer in HORIZONTAL},
        {layer: reserve.get(layer, 0.0) for layer in HORIZONTAL},
        {layer: straps[layer] for layer in straps if layer in HORIZONTAL}, sorted(followpins)))

    # Tracks stand on the die's origin, rails and straps on the core's
    def track_supply(layer, y0, y1, rows_from):
        free = 0
        blocked = 0
        for offset, pitch in pitches[layer]:
            for step in range(math.ceil((y0 - offset) / pitch), math.floor((y1 - offset) / pitch) + 1):
                y = step * pitch + offset
                stop = False
                rail = (y - rows_from) / layout.row_height
                if layer in followpins and abs(rail - round(rail)) < 1e-6:
                    stop = True
                if layer in straps:
                    strap_width, strap_spacing, strap_pitch, strap_offset = straps[layer]
                    keep = width[layer] / 2 + spacing[layer]
                    for shift in (0.0, strap_width + strap_spacing):
                        phase = (y - rows_from - strap_offset - shift) % strap_pitch
                        if phase < strap_width + keep or phase > strap_pitch - keep:
                            stop = True
                if stop:
                    blocked += 1
                else:
                    free += 1
        return free, blocked, free * (1.0 - reserve.get(layer, 0.0))

    # The compact core keeps the base's margin, and its SRAM row stands on
    # the top as the floorplan rounds it
    sram_height = srams[0][4] - srams[0][2]
    compact_top = core_bottom + compact[1]
    compact_sram = math.floor((compact_top - sram_height) / 0.048) * 0.048
    outlines = (("base", sram_bottom, sram_top),
                ("compact", compact_sram, compact_sram + sram_height))
    supply = {}
    print("%-8s %-5s %8s %8s %6s %7s %7s %8s" % ("outline", "span", "y0_um", "y1_um", "layer", "tracks", "blocked", "supply"))
    for label, row_bottom, row_top in outlines:
        for span, y0, y1, layers in (("band", core_bottom, row_bottom - halo, HORIZONTAL),
                                      ("row", row_bottom, row_top, ("M6",)),
                                      ("open", row_bottom, row_top, HORIZONTAL)):
            total = 0.0
            for layer in layers:
                free, blocked, usable = track_supply(layer, y0, y1, core_bottom)
                total += usable
                print("%-8s %-5s %8.3f %8.3f %6s %7d %7d %8.0f" % (label, span, y0, y1, layer, free + blocked, blocked, usable))
            supply[(label, span)] = total
            print("%-8s %-5s %8.3f %8.3f %6s %7s %7s %8.0f" % (label, span, y0, y1, "all", "", "", total))

    # Demand at the busiest cuts against each outline's supply, the wires
    # taken as they cross on this layout. Over an SRAM only M6 crosses; in a
    # gap or channel M2 and M4 cross too.
    print()
    print("span: band, the logic band; row, over an SRAM (M6 alone); open, a gap or channel beside the SRAMs")
    print("demand against supply at the busiest cuts (wires crossing; supply after rails, straps and the reserve):")
    print("%-5s %8s %7s %12s %12s" % ("span", "cut_x", "wires", "base", "compact"))

    def over_sram(x):
        return any(box[1] < x < box[3] for box in srams)

    for region in ("band", "row"):
        busiest = sorted(by_layer[region], key=lambda step: -sum(by_layer[region][step].values()))[:BUSIEST]
        busiest += sorted((step for step in by_layer[region] if region == "row" and over_sram(cuts[step - 1])),
                          key=lambda step: -by_layer[region][step]["M6"])[:BUSIEST]
        for step in sorted(set(busiest)):
            span = region
            demand = sum(by_layer[region][step].values())
            if region == "row":
                span = "row" if over_sram(cuts[step - 1]) else "open"
                if span == "row":
                    demand = by_layer[region][step]["M6"]
            print("%-5s %8.1f %7d %5.0f (%3.0f%%) %5.0f (%3.0f%%)" % (
                span, cuts[step - 1] - core_left, demand, supply[("base", span)], 100 * demand / supply[("base", span)],
                supply[("compact", span)], 100 * demand / supply[("compact", span)]))
    print()
    print("plan cuts: done, %s" % layout_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
