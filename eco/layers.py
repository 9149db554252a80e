# Layers and nets whose shapes differ between two DEFs of one design

import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)$")


def read_def(path):
    """Give the DEF's vias (name to layers), special nets (name to text) and
    signal wiring (name to a multiset of shapes, each with its layers)."""
    with open(path) as handle:
        text = handle.read()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if layers:
                vias[name] = set(layers.groups())
            else:
                vias[name] = set(re.findall(r"\+ RECT (\S+)", entry))
    special = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            entry = entry.strip()
            if entry.startswith("-"):
                special[entry.split()[1]] = " ".join(entry.split())
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no NETS section" % path)
    nets = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        entry = entry.strip()
        if not entry.startswith("-"):
            if entry:
                raise ValueError("%s: unread text in NETS: %s" % (path, entry[:80]))
            continue
        name = entry.split()[1]
        shapes = collections.Counter()
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)$", entry, re.S)
        if routed:
            wiring = routed.group(1)
            wiring = re.split(r"\s\+ (?!MASK)", wiring)[0]
            for statement in re.split(r"\bNEW\b", wiring):
                shapes.update(read_statement(statement, vias, path, name))
        nets[name] = shapes
    return vias, special, nets


def read_statement(statement, vias, path, net):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        return []
    layer = tokens[0]
    shapes = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if len(values) < 6 or values[0] != "(" or values[5] != ")":
                raise ValueError("%s: net %s: unread RECT" % (path, net))
            shapes.append(((layer,), ("rect", point, tuple(values[1:5]))))
            index += 7
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                ends = tuple(sorted([point, (x, y)]))
                shapes.append(((layer,), ("wire", ends)))
            point = (x, y)
            index = end + 1
        else:
            match = VIA_NAME.match(token)
            if match:
                layers = ("M" + match.group(1), "V" + match.group(1), "M" + match.group(2))
            elif token in vias:
                layers = tuple(sorted(vias[token]))
            else:
                raise ValueError("%s: net %s: unread token %s" % (path, net, token))
            shapes.append((layers, ("via", token, point)))
            index += 1
    return shapes


def read_nets(path):
    """Give the routed nets of a change: name to kind (anew or gains)."""
    routed = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("anew", "gains"):
                raise ValueError("%s: unread line: %s" % (path, line.strip()))
            routed[words[0]] = words[1]
    if not routed:
        raise ValueError("%s lists no net" % path)
    return routed


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between two DEFs, and the nets that changed each")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--held", default="", help="layers that must not change, comma-separated")
    parser.add_argument("--nets", help="the only nets that may change, a name and kind (anew or gains) a line; "
                        "a net that gains keeps every old shape")
    arguments = parser.parse_args()

    try:
        _, start_special, start = read_def(arguments.start)
        _, final_special, final = read_def(arguments.final)
    except (OSError, ValueError) as error:
        print("layers: FAIL, %s" % error)
        return 1

    # Compare each net's shapes layer by layer
    by_layer = collections.defaultdict(set)
    by_net = collections.defaultdict(set)
    for name in sorted(set(start) | set(final)):
        before = start.get(name, collections.Counter())
        after = final.get(name, collections.Counter())
        if before == after:
            continue
        for (layers, shape), count in (before - after).items():
            for layer in layers:
                by_layer[layer].add(name)
                by_net[name].add(layer)
        for (layers, shape), count in (after - before).items():
            for layer in layers:
                by_layer[layer].add(name)
                by_net[name].add(layer)

    # Hold every other net's wiring to the start's, shape for shape, and a net
    # that only gained a pin to every old shape
    faults = []
    if arguments.nets:
        try:
            routed = read_nets(arguments.nets)
        except (OSError, ValueError) as error:
            print("layers: FAIL, %s" % error)
            return 1
        moved = [name for name in sorted(by_net) if name not in routed]
        gains = [name for name in sorted(routed) if routed[name] == "gains"]
        lost = [name for name in gains if start.get(name, collections.Counter()) - final.get(name, collections.Counter())]
        faults += ["net %s changed, not one of the routed nets" % name for name in moved]
        faults += ["net %s lost old shapes, though it only gains a pin" % name for name in lost]
        held_report = "layers: %d other nets, %d of them changed; %d nets routed, %d of the %d that gain a pin with every old shape" % (
            len(set(start) | set(final)) - len(routed), len(moved), len(routed), len(gains) - len(lost), len(gains))

    special = sorted(name for name in set(start_special) | set(final_special)
                     if start_special.get(name) != final_special.get(name))
    order = lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V")
    print("layers: %d signal nets in the start, %d in the final layout" % (len(start), len(final)))
    print("layers: %d nets with changed shapes: %s" % (len(by_net), " ".join(sorted(by_net))))
    for layer in sorted(by_layer, key=order):
        print("layer %-3s %3d nets: %s" % (layer, len(by_layer[layer]), " ".join(sorted(by_layer[layer]))))
    for name in sorted(by_net):
        print("net %s: %s" % (name, " ".join(sorted(by_net[name], key=order))))
    print("layers: %d special nets changed%s" % (len(special), (": " + " ".join(special)) if special else ""))
    if arguments.nets:
        print(held_report)
    held = [layer for layer in arguments.held.split(",") if layer]
    broken = [layer for layer in held if layer in by_layer]
    if special or broken or faults:
        print("layers: FAIL, %s" % "; ".join(
            (["special nets changed"] if special else []) + ["held layer %s changed" % layer for layer in broken]
            + faults))
        return 1
    print("layers: %d layers changed: %s" % (len(by_layer), " ".join(sorted(by_layer, key=order))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
