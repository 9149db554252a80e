#!/usr/bin/env python3
"""Power breakdown by unit and group."""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clock_balance_)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


def read_netlist(path):
    """Return cell masters, output nets and input nets of every instance."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells, drives, reads = {}, {}, collections.defaultdict(list)
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\").strip()
        cells[name] = master
        outputs = []
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            if pin in OUTPUTS:
                outputs.append(net)
            else:
                reads[net].append(name)
        drives[name] = outputs
    return cells, drives, reads


def attribute(cells, drives, reads):
    """Give every cell the unit of the named cells that its output reaches."""
    owner = {name: unit_of(name) for name in cells}

    # Walk forward through unnamed cells to the first named ones
    for name in cells:
        if owner[name]:
            continue
        seen, frontier, votes = {name}, [name], collections.Counter()
        while frontier and not votes and len(seen) < 4000:
            following = []
            for cell in frontier:
                for net in drives.get(cell, []):
                    for sink in reads.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if unit_of(sink):
                            votes[unit_of(sink)] += 1
                        else:
                            following.append(sink)
            frontier = following
        owner[name] = votes.most_common(1)[0][0] if votes else None

    # Leave to the top what reaches no named cell (ports, ties)
    for name in cells:
        owner[name] = owner[name] or "top"
    return owner


def group_of(name, master):
    if master.startswith("ICG") or CLOCK_BUFFER.match(name):
        return "clock"
    if SEQUENTIAL.match(master):
        return "sequential"
    if master.startswith("fakeram"):
        return "sram"
    return "combinational"


def read_table(path):
    table = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power breakdown: FAIL, {path} has an unknown header")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power breakdown: FAIL, unparsed line in {path}: {line.strip()}")
            table[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--workload", action="append", required=True,
                        help="NAME=TABLE:WINDOW_NS:ANTENNAS:TONES")
    parser.add_argument("--owners", help="write each cell's unit and group here")
    arguments = parser.parse_args()

    print(f"power breakdown: reading {arguments.netlist}")
    cells, drives, reads = read_netlist(arguments.netlist)
    owner = attribute(cells, drives, reads)
    print(f"power breakdown: {len(cells)} instances, "
          f"{sum(1 for n in cells if unit_of(n))} named")

    workloads = []
    for entry in arguments.workload:
        name, rest = entry.split("=", 1)
        path, window, antennas, tones = rest.rsplit(":", 3)
        workloads.append((name, read_table(path), float(window), int(antennas), int(tones)))

    # Sum each workload by unit, group and leakage
    sums = {}
    for name, table, *_ in workloads:
        missing = [cell for cell in table if cell not in cells and not SKIP.match(table[cell][0])]
        if missing:
            sys.exit(f"power breakdown: FAIL, {len(missing)} instances not in the netlist, first {missing[0]}")
        totals = collections.defaultdict(float)
        for cell, (master, internal, switching, leakage) in table.items():
            if SKIP.match(master):
                continue
            unit = owner.get(cell) or "top"
            group = group_of(cell, master)
            totals[(unit, group, "dynamic")] += internal + switching
            totals[(unit, group, "leakage")] += leakage
        sums[name] = totals

    if arguments.owners:
        with open(arguments.owners, "w") as out:
            for cell in sorted(cells):
                out.write(f"{cell}\t{owner[cell] or 'top'}\t{group_of(cell, cells[cell])}\n")

    units = sorted({key[0] for totals in sums.values() for key in totals})
    names = [w[0] for w in workloads]

    def value(name, unit=None, group=None, kind=None):
        return 1e3 * sum(v for (u, g, k), v in sums[name].items()
                         if g != "sram" and (unit is None or u == unit)
                         and (group is None or g == group) and (kind is None or k == kind))

    idle = [w for w in workloads if w[3] == 0]
    active = [w for w in workloads if w[3] > 0]
    if len(idle) != 1 or len(active) != 2:
        sys.exit("power breakdown: FAIL, it needs one idle and two loaded workloads")
    idle_name = idle[0][0]
    (full, _, full_ns, _, full_tones), (part, _, part_ns, _, part_tones) = active
    tone_ratio = (part_tones / part_ns) / (full_tones / full_ns)

    def table(header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(f"{cell:<{w}}" for cell, w in zip(header, widths)), rule]
        lines += ["  ".join(f"{cell:<{w}}" for cell, w in zip(row, widths)) for row in rows]
        print("\n".join(line.rstrip() for line in lines + [rule]) + "\n")

    # By unit: the fixed part is the idle power, the rest is per tone where the
    # loaded part scales with the tone rate, and per antenna beyond it
    print(f"Tones a nanosecond, {part} against {full}: {tone_ratio:.3f}\n")
    rows = []
    for unit in units + [None]:
        fixed = value(idle_name, unit)
        active_full = value(full, unit) - fixed
        active_part = value(part, unit) - fixed
        rows.append([unit or "all", f"{value(full, unit):.3f}", f"{value(part, unit):.3f}", f"{fixed:.3f}",
                     f"{active_full:.3f}", f"{active_part:.3f}", f"{active_part - tone_ratio * active_full:+.3f}"])
    table(["Unit", full, part, idle_name, f"{full} less {idle_name}", f"{part} less {idle_name}",
           f"{part} beyond the tone rate"], rows)

    # By group
    rows = []
    for group, label in (("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational")):
        rows.append([label + ", dynamic"] + [f"{value(n, group=group, kind='dynamic'):.3f}" for n in names])
    rows.append(["leakage"] + [f"{value(n, kind='leakage'):.3f}" for n in names])
    rows.append(["all"] + [f"{value(n):.3f}" for n in names])
    table(["Group, mW"] + names, rows)

if __name__ == "__main__":
    main()
