# Hold every wire but the changed nets' for a scratch route

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print("hold-route: FAIL, %s" % message)
    sys.exit(1)


def read_widths(path):
    """Give each routing layer's default width from the tech LEF, in DEF units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = round(float(width.group(1)) * scale)
    if not widths:
        fail("%s holds no routing layer widths" % path)
    return widths


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section(lines, name, optional=False):
    """Give the first and last line index of a DEF section."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s\s+\d+\s*;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            end = index
            break
    if start is None or end is None:
        if optional:
            return None
        fail("no %s section" % name)
    return start, end


def entries(lines, start, end):
    """Give (name, first line, last line + 1) of each entry in a section."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith("- "):
            fail("unread line %d: %s" % (index + 1, line.strip()[:80]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail("entry at line %d has no end" % (first + 1))
        found.append((line.split()[1], first, index + 1))
        index += 1
    return found


def read_rules(lines):
    """Give each non-default rule's widths by layer."""
    rules = {}
    if not section(lines, "NONDEFAULTRULES", optional=True):
        return rules
    start, end = section(lines, "NONDEFAULTRULES")
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def split_net(text):
    """Split a net's text into its head (connections and properties) and its
    wiring statements."""
    body = text.strip().rstrip(";")
    match = re.search(r"\+ ROUTED\s", body)
    if not match:
        return body.strip(), []
    head, wiring = body[:match.start()], body[match.end():]
    if re.search(r"\+ (?!ROUTED)", wiring):
        fail("net %s has properties after its wiring" % head.split()[1])
    return head.strip(), [statement.split() for statement in re.split(r"\bNEW\b", wiring)]


def special_wiring(name, statements, widths, rule):
    """Write a net's regular wiring as special wiring with the same shapes:
    each segment widened to its rule's width and carried half a width past
    its ends, vias at their points, patches as rectangles."""
    paths = []
    rectangles = []
    for tokens in statements:
        tokens = " ".join(tokens).replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        index = 1
        taper = False
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) != 2:
                    fail("net %s: point with extension %s" % (name, values))
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    width = widths[layer] if taper or layer not in rule else rule[layer]
                    paths.append(segment(layer, width, point, (x, y), name))
                point = (x, y)
                index = end + 1
            elif token == "RECT":
                values = tokens[index + 1:index + 7]
                if values[0] != "(" or values[5] != ")":
                    fail("net %s: unread RECT" % name)
                low_x, low_y, high_x, high_y = (int(value) for value in values[1:5])
                rectangles.append("%s ( %d %d ) ( %d %d )" % (layer, point[0] + low_x, point[1] + low_y,
                                                            point[0] + high_x, point[1] + high_y))
                index += 7
            elif re.match(r"^[A-Za-z]", token) and point is not None:
                paths.append("%s 0 ( %d %d ) %s" % (layer, point[0], point[1], token))
                index += 1
            else:
                fail("net %s: unread token %s" % (name, token))
    return paths, rectangles


def segment(layer, width, start, end, name):
    (x1, y1), (x2, y2) = sorted([start, end])
    half = width // 2
    if width % 2:
        fail("net %s: odd width %d on %s" % (name, width, layer))
    if y1 == y2:
        return "%s %d ( %d %d ) ( %d %d )" % (layer, width, x1 - half, y1, x2 + half, y2)
    if x1 == x2:
        return "%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, y1 - half, x2, y2 + half)
    fail("net %s: diagonal segment on %s" % (name, layer))


def special_net(head, paths, rectangles):
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    lines = ["    " + head]
    for index, path in enumerate(paths):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", path))
    for rectangle in rectangles:
        lines.append("      + RECT %s" % rectangle)
    return "\n".join(lines) + " ;\n"


def read_routed(path):
    """Give the nets to route: name to kind (anew, gains)."""
    routed = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2:
            routed[words[0]] = words[1]
        elif words:
            fail("unread line in %s: %s" % (path, line.strip()))
    return routed


def read_places(lines):
    """Give each component's placed origin."""
    start, end = section(lines, "COMPONENTS")
    places = {}
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def read_pins(path):
    """Give each net's connections in a DEF."""
    lines = read_lines(path)
    start, end = section(lines, "NETS")
    return {name: connections("".join(lines[first:last])) for name, first, last in entries(lines, start, end)}


def branch(name, text, old, places):
    """Split a net that gained pins into its held wiring, on the old pins, and
    a branch from the new pins."""
    pins = connections(text)
    new = [pin for pin in pins if pin not in old]
    if not new or any(pin[0] == "PIN" for pin in new):
        fail("net %s gained %s, not cell pins" % (name, new))
    head, statements = split_net(text)
    properties = head[head.rfind(")") + 1:]
    held = "- %s.held %s%s" % (name, " ".join("( %s %s )" % pin for pin in pins if pin not in new), properties)
    routed = "    - %s %s ( PIN %s.tap )%s ;\n" % (name, " ".join("( %s %s )" % pin for pin in new), name, properties)
    return held, statements, routed, new


def tap(name, paths, new, places):
    """Take the old wire on M2 to M4 nearest the new pins out of the held
    wiring and give it as a pin of the branch, which the router may reach
    without touching the held wires."""
    x = sum(places[pin[0]][0] for pin in new) / len(new)
    y = sum(places[pin[0]][1] for pin in new) / len(new)
    best = None
    for index, path in enumerate(paths):
        words = path.split()
        if words[0] not in ("M2", "M3", "M4") or words[1] == "0" or len(words) != 10:
            continue
        half = int(words[1]) // 2
        x1, y1, x2, y2 = int(words[3]), int(words[4]), int(words[7]), int(words[8])
        if y1 == y2:
            box = (x1, y1 - half, x2, y2 + half)
        else:
            box = (x1 - half, y1, x2 + half, y2)
        if max(box[2] - box[0], box[3] - box[1]) < 200:
            continue
        distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
        if best is None or distance < best[0]:
            best = (distance, index, words[0], box)
    if best is None:
        fail("net %s has no wire on M2 to M4 to branch from" % name)
    distance, index, layer, (x1, y1, x2, y2) = best
    del paths[index]
    print("hold-route: %s branches from %s to its %s wire at (%d %d) (%d %d)"
          % (name, ", ".join("%s %s" % pin for pin in new), layer, x1, y1, x2, y2))
    return ("    - %s.tap + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER %s ( 0 0 ) ( %d %d )\n"
            "        + FIXED ( %d %d ) N ;\n" % (name, name, layer, x2 - x1, y2 - y1, x1, y1))


def hold(arguments):
    widths = read_widths(arguments.lef)
    lines = read_lines(arguments.def_file)
    rules = read_rules(lines)
    routed = read_routed(arguments.nets)
    old = read_pins(arguments.start)
    places = read_places(lines)
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")

    # Write each held net as special wiring, keep the nets routed anew, and
    # hold the old wires of those that gained a pin
    kept = []
    held = []
    taps = []
    shapes = 0
    for name, first, last in entries(lines, nets_start, nets_end):
        text = "".join(lines[first:last])
        if routed.get(name) == "anew":
            kept.append(text)
            continue
        new = None
        if name in routed:
            head, statements, text, new = branch(name, text, old[name], places)
            kept.append(text)
        else:
            head, statements = split_net(text)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if rule and rule.group(1) not in rules:
            fail("net %s: no rule %s" % (name, rule.group(1)))
        paths, rectangles = special_wiring(name, statements, widths, rules[rule.group(1)] if rule else {})
        if new:
            taps.append(tap(name, paths, new, places))
        shapes += len(paths) + len(rectangles)
        held.append(special_net(head, paths, rectangles))
    missing = sorted(set(routed) - {text.split()[1] for text in kept})
    if missing:
        fail("nets to route not in the DEF: %s" % " ".join(missing))

    # Write the scratch DEF
    pins_start, pins_end = section(lines, "PINS")
    special_count = int(lines[special_start].split()[1])
    with open(arguments.output, "w") as handle:
        handle.writelines(lines[:pins_start])
        handle.write("PINS %d ;\n" % (int(lines[pins_start].split()[1]) + len(taps)))
        handle.writelines(lines[pins_start + 1:pins_end])
        handle.writelines(taps)
        handle.writelines(lines[pins_end:special_start])
        handle.write("SPECIALNETS %d ;\n" % (special_count + len(held)))
        handle.writelines(lines[special_start + 1:special_end])
        handle.writelines(held)
        handle.writelines(lines[special_end:nets_start])
        handle.write("NETS %d ;\n" % len(kept))
        handle.writelines(kept)
        handle.writelines(lines[nets_end:])
    print("hold-route: %d nets held as special wiring (%d shapes), %d nets to route: %s"
          % (len(held), shapes, len(kept), " ".join(sorted(routed))))


def connections(text):
    head = split_net(text)[0]
    return sorted(CONNECTION.findall(head.split("+")[0]))


def centre_line(tokens):
    """Give a plain two-point wire as (layer, track, low, high, direction)."""
    text = " ".join(tokens)
    match = re.match(r"^(\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)$", text)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    if x2 == "*":
        return (layer, int(x1), *sorted((int(y1), int(y2))), "vertical")
    if y2 == "*":
        return (layer, int(y1), *sorted((int(x1), int(x2))), "horizontal")
    return None


def uncovered(tokens, old):
    """Give a branch statement less the parts that lie on an old wire of its
    net, where the router wrote out the pin that stood for the old wiring."""
    wire = centre_line(tokens)
    if wire is None:
        return [tokens]
    layer, track, low, high, direction = wire
    pieces = [(low, high)]
    for other in old:
        if other[0] != layer or other[1] != track or other[4] != direction:
            continue
        pieces = [piece for start, end in pieces
                  for piece in ((start, min(end, other[2])), (max(start, other[3]), end)) if piece[0] < piece[1]]
    if pieces == [(low, high)]:
        return [tokens]
    if direction == "horizontal":
        return [[layer, "(", str(start), str(track), ")", "(", str(end), "*", ")"] for start, end in pieces]
    return [[layer, "(", str(track), str(start), ")", "(", "*", str(end), ")"] for start, end in pieces]


def splice(arguments):
    routed = read_routed(arguments.nets)
    lines = read_lines(arguments.def_file)
    result = read_lines(arguments.routed)

    # Take the routed nets' wiring from the scratch result
    start, end = section(result, "NETS")
    wiring = {name: "".join(result[first:last])
              for name, first, last in entries(result, start, end) if name in routed}
    missing = sorted(set(routed) - set(wiring))
    if missing:
        fail("routed nets not in %s: %s" % (arguments.routed, " ".join(missing)))

    # Check that the result uses only vias that the DEF or its LEF defines
    via_start, via_end = section(lines, "VIAS")
    vias = {line.split()[1] for line in lines[via_start + 1:via_end] if line.strip().startswith("- ")}
    for name, text in wiring.items():
        for via in re.findall(r"\)\s+([A-Za-z]\w*)", text):
            if via not in vias and via not in ("RECT", "NEW") and not re.match(r"^VIA\d\d$", via):
                fail("net %s uses via %s, which the DEF does not define" % (name, via))

    # Put them in place of the patched DEF's entries, with the same pins
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    position = start + 1
    for name, first, last in entries(lines, start, end):
        if name not in routed:
            continue
        text = "".join(lines[first:last])
        pins = [pin for pin in connections(wiring[name]) if pin != ("PIN", name + ".tap")]
        if routed[name] == "anew" and pins != connections(text) or not set(pins) <= set(connections(text)):
            fail("net %s has other pins in %s" % (name, arguments.routed))
        output += lines[position:first]
        if routed[name] == "anew":
            output.append(wiring[name])
        else:
            old = [wire for wire in map(centre_line, split_net(text)[1]) if wire]
            statements = [piece for tokens in split_net(wiring[name])[1] for piece in uncovered(tokens, old)]
            if not statements or not old:
                fail("net %s: no old wiring or no branch" % name)
            output.append(text.rstrip().rstrip(";").rstrip() + "\n"
                          + "".join("      NEW %s\n" % " ".join(tokens) for tokens in statements)[:-1] + " ;\n")
        position = last
    output += lines[position:]
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print("hold-route: wiring of %d nets spliced into %s" % (len(wiring), arguments.output))


def main():
    parser = argparse.ArgumentParser(description="Scratch DEF with held wires, and the splice of its routed nets")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="make the scratch DEF")
    command.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    command.add_argument("--nets", required=True, help="nets to route, a name and kind a line")
    command.add_argument("--start", required=True, help="routed DEF before the change, for the pins gained")
    command.add_argument("--lef", required=True, help="tech LEF")
    command.add_argument("--output", required=True)
    command = commands.add_parser("splice", help="put the routed nets into the patched DEF")
    command.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    command.add_argument("--nets", required=True)
    command.add_argument("--routed", required=True, help="routed scratch DEF")
    command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    hold(arguments) if arguments.command == "hold" else splice(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
