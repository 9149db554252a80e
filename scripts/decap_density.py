"""Decap capacitance against the cells' power, tile by tile.

Reads the final DEF (cell places and sizes), the power check's instance table
(power/instances.tsv of a sign-off run) and the decap capacitances of the flow
settings, and prints, for tiles of the core, how the decap capacitance follows
the cells' power density. Fails on an input it cannot read.
"""
import argparse
import re
import sys


def read_settings(path):
    text = open(path).read()
    match = re.search(r"set decap_cells \{([^}]*)\}", text)
    if not match:
        sys.exit("decap density: FAIL, no decap_cells in " + path)
    fields = match.group(1).split()
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def read_widths(paths):
    """Master name -> width in um, from LEF files."""
    widths = {}
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                widths[master] = float(words[1])
                master = None
    if not widths:
        sys.exit("decap density: FAIL, no cell sizes in " + " ".join(paths))
    return widths


def read_def(path):
    """Instance name -> (master, x, y) in um."""
    places = {}
    units = None
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not places or units is None:
        sys.exit("decap density: FAIL, no placed components in " + path)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tile", type=float, default=25.0)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the width of decaps and fillers")
    parser.add_argument("--skip", default="fakeram_256x128", help="macro whose power is left out")
    args = parser.parse_args()

    capacitance = read_settings(args.settings)
    places = read_def(args.layout)
    widths = read_widths(args.lef)

    # Sum power and decap capacitance in each tile
    power = {}
    decap = {}
    matched = 0
    rows = 0
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            sys.exit("decap density: FAIL, no instance and total_w columns in " + args.power)
        name_column = header.index("instance")
        cell_column = header.index("cell")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[cell_column] == args.skip:
                continue
            rows += 1
            place = places.get(fields[name_column].replace("\\", ""))
            if place is None:
                continue
            matched += 1
            tile = (int(place[1] // args.tile), int(place[2] // args.tile))
            power[tile] = power.get(tile, 0.0) + float(fields[total_column])
    if rows == 0 or matched < 0.95 * rows:
        sys.exit(f"decap density: FAIL, {matched} of {rows} power rows placed in the DEF")
    free = {}
    decap_width = {}
    for master, x, y in places.values():
        tile = (int(x // args.tile), int(y // args.tile))
        if master in capacitance:
            decap[tile] = decap.get(tile, 0.0) + capacitance[master]
            decap_width[tile] = decap_width.get(tile, 0.0) + widths[master]
            free[tile] = free.get(tile, 0.0) + widths[master]
        elif master.startswith("FILLER"):
            if master not in widths:
                sys.exit("decap density: FAIL, no size for " + master)
            free[tile] = free.get(tile, 0.0) + widths[master]

    # Rank tiles by power and give each quartile's share of power and decap
    tiles = sorted(set(power) | set(decap), key=lambda tile: -power.get(tile, 0.0))
    total_power = sum(power.values())
    total_decap = sum(decap.values())
    if total_decap == 0:
        sys.exit("decap density: FAIL, the layout has no decap cells")
    print(f"decap density: {len(tiles)} tiles of {args.tile:g} um, {total_power * 1e3:.2f} mW, "
          f"{total_decap / 1e3:.1f} pF")
    print("Tiles by power       Power share  Decap share  Decap pF per mW  Free sites with decaps")
    quarter = max(1, len(tiles) // 4)
    for index in range(4):
        part = tiles[index * quarter:(index + 1) * quarter] if index < 3 else tiles[3 * quarter:]
        part_power = sum(power.get(tile, 0.0) for tile in part)
        part_decap = sum(decap.get(tile, 0.0) for tile in part)
        ratio = part_decap / 1e3 / (part_power * 1e3) if part_power > 0 else float("inf")
        part_free = sum(free.get(tile, 0.0) for tile in part)
        filled = 100 * sum(decap_width.get(tile, 0.0) for tile in part) / part_free if part_free else 0.0
        print(f"quartile {index + 1:<11d} {100 * part_power / total_power:10.1f}%  "
              f"{100 * part_decap / total_decap:10.1f}%  {ratio:14.1f}  {filled:21.1f}%")

    # Correlation of the two over the tiles
    values = [(power.get(tile, 0.0), decap.get(tile, 0.0)) for tile in tiles]
    count = len(values)
    mean_power = sum(v[0] for v in values) / count
    mean_decap = sum(v[1] for v in values) / count
    covariance = sum((p - mean_power) * (d - mean_decap) for p, d in values)
    spread_power = sum((p - mean_power) ** 2 for p, _ in values) ** 0.5
    spread_decap = sum((d - mean_decap) ** 2 for _, d in values) ** 0.5
    print(f"decap density: correlation of tile power and decap capacitance "
          f"{covariance / (spread_power * spread_decap):.2f}")


if __name__ == "__main__":
    main()
