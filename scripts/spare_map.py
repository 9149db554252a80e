# Spare cell map of a layout

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

# The specification's reach: every gate within this of a group that holds its function
REACH_UM = 20.0
# A group counts for the unit that has most of the logic cells within this of it
OWNER_UM = 12.5
# Nets with more logic cells than this (clocks, resets, ties, wide selects) carry no unit
UNIT_FANOUT = 16

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+?)(\d+)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
BUFFERS = ("BUF", "HB", "INV", "CKBUF", "CKINV")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


# Masters of the kit: size in um, class and output pins
def read_lefs(folder):
    masters = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise Unreadable("no LEF files in %s" % folder)
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"size": None, "class": "", "outputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1].rstrip(";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable("no %s section" % name)
    return match.group(1)


def unit_of(name):
    first = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    return first if first.startswith("u_") else None


class Layout:
    def __init__(self, path, masters):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise Unreadable("no UNITS DISTANCE MICRONS line")
        dbu = float(units.group(1))

        # Components: master, centre in um
        self.cells = {}
        unplaced = []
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
                unplaced.append(name)
                continue
            width, height = masters[master]["size"]
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(placed.group(1)) / dbu + width / 2
            y = int(placed.group(2)) / dbu + height / 2
            self.cells[name] = (master, x, y)
        if unplaced:
            raise Unreadable("%d components without a placement, such as %s" % (len(unplaced), unplaced[0]))

        # Nets: the cells and ports on each, routing left aside, and the net
        # on each cell's pin
        self.nets = []
        self.pin_nets = defaultdict(dict)
        for statement in section(text, "NETS").split(";"):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            pins = CONNECTION.findall(head)
            if pins:
                self.nets.append(pins)
                net = head.split()[1]
                for cell, pin in pins:
                    self.pin_nets[cell][pin] = net


def classify(layout, masters):
    logic = {}
    spares = {}
    for name, (master, x, y) in layout.cells.items():
        spare = SPARE.match(name)
        if spare:
            column, row, function, _ = spare.groups()
            spares[name] = ("%s_%s" % (column, row), function, x, y)
        elif name.startswith("spare_"):
            raise Unreadable("spare cell %s does not read as spare_<column>_<row>_<function><n>" % name)
        elif masters[master]["class"] != "BLOCK" and not master.startswith(PHYSICAL):
            logic[name] = (master, x, y)
    return logic, spares


# Unit of each logic cell, from its name where it has one. Clock-tree and port
# buffers count as other, and every other cell takes the unit that most of its
# neighbours on small nets have, nearest named cells first.
def assign_units(layout, masters, logic):
    units = {}
    for name in logic:
        unit = unit_of(name)
        if unit:
            units[name] = unit

    # Trace buffers, inverters and clock gates from the ports
    net_of = defaultdict(dict)
    pins_on = []
    for index, pins in enumerate(layout.nets):
        cells = []
        for cell, pin in pins:
            if cell != "PIN" and cell in logic:
                net_of[cell][pin] = index
                cells.append((cell, pin))
        pins_on.append(cells)

    def is_output(cell, pin):
        return pin in masters[logic[cell][0]]["outputs"]

    def passes(cell):
        return logic[cell][0].startswith(BUFFERS) or logic[cell][0].startswith("ICG")

    # Forward from input ports, back from output ports
    queue = []
    for index, pins in enumerate(layout.nets):
        if any(cell == "PIN" for cell, _ in pins):
            driven = any(is_output(cell, pin) for cell, pin in pins_on[index])
            queue.append((index, not driven))
    seen = set()
    while queue:
        index, forward = queue.pop()
        if (index, forward) in seen:
            continue
        seen.add((index, forward))
        for cell, pin in pins_on[index]:
            if not passes(cell) or is_output(cell, pin) == forward:
                continue
            master = logic[cell][0]
            if master.startswith("ICG"):
                if forward and pin == "CLK" and "GCLK" in net_of[cell]:
                    queue.append((net_of[cell]["GCLK"], True))
                continue
            units[cell] = "other"
            for other_pin, other in net_of[cell].items():
                if is_output(cell, other_pin) == forward:
                    queue.append((other, forward))

    # Spread the units over small nets, one ring of neighbours at a time
    small = [[cell for cell, _ in cells] for cells in pins_on if 1 < len(cells) <= UNIT_FANOUT]
    nets_of = defaultdict(list)
    for index, cells in enumerate(small):
        for cell in cells:
            nets_of[cell].append(index)
    frontier = [name for name, unit in units.items() if unit != "other"]
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for index in nets_of[cell]:
                for other in small[index]:
                    if other not in units:
                        votes[other][units[cell]] += 1
        for cell, counter in votes.items():
            units[cell] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = list(votes)
    unreached = [name for name in logic if name not in units]
    for name in unreached:
        units[name] = "other"
    return units, len(unreached)


# A spare is used once a pin is on a net other than its group's ties and the
# clear flop's multiplexer net
def used_spares(layout, spares):
    used = {}
    for name, (group, function, _, _) in spares.items():
        own = {"spare_%s_high" % group, "spare_%s_low" % group, "spare_%s_mux" % group}
        others = sorted("%s %s" % (pin, net) for pin, net in layout.pin_nets.get(name, {}).items() if net not in own)
        if others:
            used[name] = others
    return used


def read_mix(path):
    with open(path) as handle:
        text = handle.read()
    mix = Counter()
    for variable in ("spare_gates", "spare_fixed"):
        match = re.search(r"^set\s+%s\s+\{(.*?)\}" % variable, text, re.S | re.M)
        if not match:
            raise Unreadable("no %s in %s" % (variable, path))
        words = match.group(1).split()
        if len(words) % 2:
            raise Unreadable("%s in %s is not in pairs" % (variable, path))
        mix.update(words[0::2])
    return mix


def main():
    parser = argparse.ArgumentParser(description="Map the spare groups of a layout against its logic")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--settings", required=True, help="flow settings with the group's mix")
    parser.add_argument("--placed", help="the spare stage's DEF, whose spare masters the layout must keep")
    arguments = parser.parse_args()

    print("spare map: reading %s" % arguments.layout)
    try:
        mix = read_mix(arguments.settings)
        masters = read_lefs(arguments.lef_dir)
        layout = Layout(arguments.layout, masters)
        logic, spares = classify(layout, masters)
        if not spares:
            raise Unreadable("no spare cells")
        if not logic:
            raise Unreadable("no logic cells")
        placed = None
        if arguments.placed:
            placed = Layout(arguments.placed, masters)
    except (OSError, ValueError, Unreadable) as error:
        print("spare map: FAIL, %s" % error)
        return 1

    # Groups: the centre of their cells, and what they hold
    members = defaultdict(list)
    for name, (group, function, x, y) in spares.items():
        members[group].append((function, x, y))
    groups = {}
    for group, cells in members.items():
        groups[group] = (sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells),
                         Counter(function for function, _, _ in cells))
    print("spare map: %d groups, %d spare cells, %d logic cells" % (len(groups), len(spares), len(logic)))

    units, unreached = assign_units(layout, masters, logic)
    print("spare map: units from names, ports and nets; %d cells reached no unit and count as other" % unreached)

    failures = []

    # Masters that the spare stage gave each spare, kept to the end
    if placed is not None:
        placed_spares = {name: value[0] for name, value in placed.cells.items() if name.startswith("spare_")}
        changed = sorted(name for name in set(placed_spares) | set(spares)
                         if placed_spares.get(name) != layout.cells.get(name, (None,))[0])
        for name in changed:
            failures.append("%s is %s in the layout, %s in %s" % (
                name, layout.cells.get(name, ("missing",))[0], placed_spares.get(name, "missing"), arguments.placed))
        print("spare map: %d of %d spare masters as the spare stage placed them" % (
            len(placed_spares) - len(changed), len(placed_spares)))

    # Groups missing part of the mix
    for group in sorted(groups):
        held = groups[group][2]
        for function in sorted(mix):
            if held[function] < mix[function]:
                failures.append("group %s holds %d of %d %s" % (group, held[function], mix[function], function))
        for function in sorted(set(held) - set(mix)):
            failures.append("group %s holds %s, which the mix has not" % (group, function))

    # Distance from each logic cell to the groups, nearest first
    names = sorted(logic)
    centres = sorted(groups)
    distances = {}
    for name in names:
        _, x, y = logic[name]
        distances[name] = sorted((math.hypot(x - groups[group][0], y - groups[group][1]), group) for group in centres)

    # Used and free spares of each group
    used = used_spares(layout, spares)
    free = defaultdict(Counter)
    for name, (group, function, _, _) in spares.items():
        if name not in used:
            free[group][function] += 1
    print()
    print("%-8s %5s %5s  %s" % ("group", "used", "free", "used spares"))
    for group in sorted(groups, key=lambda group: tuple(int(part) for part in group.split("_"))):
        taken = sorted(name for name in used if spares[name][0] == group)
        if taken:
            print("%-8s %5d %5d  %s" % (group, len(taken), sum(free[group].values()), " ".join(taken)))
    print("spare map: %d of %d spares used in %d groups, %d free" % (
        len(used), len(spares), len({spares[name][0] for name in used}), len(spares) - len(used)))
    for name in sorted(used):
        print("used  %s: %s" % (name, ", ".join(used[name])))

    # Farthest cell from a group holding each function, and from a group with
    # a free spare of it
    functions = sorted(set(mix) | {function for group in groups.values() for function in group[2]})
    print()
    print("%-10s %7s %12s %7s %12s  %s" % ("function", "groups", "farthest_um", "free", "farthest_um", "cell farthest from a free one"))
    for function in functions:
        holding = {group for group in centres if groups[group][2][function] > 0}
        with_free = {group for group in centres if free[group][function] > 0}
        farthest = (-1.0, "")
        farthest_free = (-1.0, "")
        for name in names:
            nearest = next((distance for distance, group in distances[name] if group in holding), math.inf)
            if nearest > farthest[0]:
                farthest = (nearest, name)
            nearest = next((distance for distance, group in distances[name] if group in with_free), math.inf)
            if nearest > farthest_free[0]:
                farthest_free = (nearest, name)
        print("%-10s %7d %12.2f %7d %12.2f  %s (%s)" % (function, len(holding), farthest[0], len(with_free),
                                                      farthest_free[0], farthest_free[1], units[farthest_free[1]]))
        if farthest[0] > REACH_UM:
            failures.append("%s: %s lies %.2f um from the nearest group holding it" % (function, farthest[1], farthest[0]))
        if farthest_free[0] > REACH_UM:
            print("note: %s: %s lies %.2f um from the nearest free one, beyond the %.0f um reach" % (
                function, farthest_free[1], farthest_free[0], REACH_UM))

    # Groups and cells by unit
    cells_of = Counter(units.values())
    owners = Counter()
    for group in centres:
        x, y, _ = groups[group]
        near = Counter(units[name] for name in names if math.hypot(logic[name][1] - x, logic[name][2] - y) <= OWNER_UM)
        if near:
            owners[min(near.items(), key=lambda item: (-item[1], item[0]))[0]] += 1
        else:
            owners["none"] += 1
    nearest_of = {}
    for name in names:
        unit = units[name]
        nearest_of[unit] = min(nearest_of.get(unit, math.inf), distances[name][0][0])
    print()
    print("%-14s %7s %7s %11s" % ("unit", "cells", "groups", "nearest_um"))
    for unit in sorted(cells_of, key=lambda unit: (unit == "other", unit)):
        print("%-14s %7d %7d %11.2f" % (unit, cells_of[unit], owners[unit], nearest_of[unit]))
        if unit != "other" and nearest_of[unit] > REACH_UM:
            failures.append("unit %s has no group within %.1f um of any of its cells" % (unit, REACH_UM))
    if owners["none"]:
        print("%-14s %7s %7d" % ("no logic near", "", owners["none"]))
    print()

    for failure in failures:
        print("FAIL  %s" % failure)
    if failures:
        print("spare map: FAIL, %d faults in %s" % (len(failures), arguments.layout))
        return 1
    print("spare map: PASS, every logic cell within %.1f um of a group holding each function, in %s" % (REACH_UM, arguments.layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
