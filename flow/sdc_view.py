#!/usr/bin/env python3
"""SDC hand-off view from the timer's written constraints."""

import argparse
import re
import sys

EXCEPTIONS = {
    "set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_disable_timing", "set_clock_groups",
}
CLOCKS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition",
}
ENVIRONMENT = {
    "set_load", "set_input_transition", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
}
DELAYS = {"set_input_delay", "set_output_delay"}
OBJECT = re.compile(r"get_(ports|pins|clocks|cells|nets|lib_cells)\s+(\{[^}]*\}|[^\s\]]+)")


class ViewError(Exception):
    pass


def words(text):
    """Split one Tcl command into its words, braces and brackets kept whole."""
    found = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(text):
            char = text[index]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
                if depth < 0:
                    raise ViewError(f"unbalanced bracket in: {text}")
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            raise ViewError(f"unbalanced bracket in: {text}")
        found.append(text[start:index])
    return found


def commands(lines):
    """Logical commands with the line they start on, continuations joined."""
    pending = ""
    first = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            first = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        pending += line
        yield first, " ".join(pending.split())
        pending = ""
    if pending.strip():
        yield first, " ".join(pending.split())


def objects(word):
    """Object names of every get_* query in a word; a query with options
    other than names is refused."""
    names = []
    for kind, body in OBJECT.findall(word):
        if body.startswith("-"):
            raise ViewError(f"query with options: {word}")
        names += [(kind, name) for name in body.strip("{}").split()]
    return names


def grouped(lines):
    """Lines that differ only in the one port that they end on, as one line
    for all those ports, in the order first seen."""
    groups = {}
    for line in lines:
        match = re.fullmatch(r"(.*) \[get_ports \{([^}]+)\}\]", line)
        if match:
            groups.setdefault(match.group(1), []).extend(match.group(2).split())
        else:
            groups.setdefault(line, None)
    return [line if ports is None else f"{line} [get_ports {{{' '.join(ports)}}}]" for line, ports in groups.items()]


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def number(text):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"not a number: {text}")


def glob_match(name, pattern):
    """Tcl glob match of an SDC pattern, brackets taken literally."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def split_exception(tokens, variables, values):
    """Command, flags, value and object lists of one exception."""
    command = tokens[0]
    flags = set()
    value = None
    targets = {}
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
            index += 1
            if index >= len(tokens):
                raise ViewError(f"{command}: {token} without objects")
            targets.setdefault(token, []).extend(resolve(tokens[index], variables))
        elif token.startswith("-") and not re.fullmatch(r"-[0-9.]+", token):
            flags.add(token)
        elif command == "set_case_analysis" and value is None:
            value = token
        elif command in ("set_max_delay", "set_min_delay", "set_multicycle_path") and value is None:
            # Take a variable's value as sign-off sets it, not the source's default,
            # since the grade's period comes from the environment
            if token.startswith("$"):
                name = token[1:].strip("{}")
                if name not in values:
                    raise ViewError(f"{command}: no value given for {token}, pass --value {name}=NUMBER")
                value = values[name]
            else:
                value = number(token)
        else:
            targets.setdefault("objects", []).extend(resolve(token, variables))
        index += 1
    return command, flags, value, targets


def resolve(word, variables):
    """Objects of a word, through the source's own variables."""
    if word.startswith("$"):
        name = word[1:].strip("{}")
        if name not in variables:
            raise ViewError(f"variable {word} is not a plain query in the source")
        return variables[name]
    found = objects(word)
    if not found:
        raise ViewError(f"no objects in {word}")
    return found


def source_exceptions(path, values):
    """Each exception of the source constraints with the comment above it."""
    lines = open(path).read().split("\n")
    variables = {}
    entries = []
    for line_number, text in commands(lines):
        if not text or text.startswith("#"):
            continue
        name = text.split()[0]
        if name == "set":
            tokens = words(text)
            if len(tokens) == 3 and OBJECT.search(tokens[2]):
                try:
                    variables[tokens[1]] = objects(tokens[2])
                except ViewError:
                    variables.pop(tokens[1], None)
            continue
        if name not in EXCEPTIONS:
            continue
        tokens = words(text)
        comment = []
        above = line_number - 2
        while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
            above -= 1
        while above >= 0 and lines[above].strip().startswith("#"):
            comment.insert(0, lines[above].strip())
            above -= 1
        if not comment:
            raise ViewError(f"{path}:{line_number}: {name} has no comment above it")
        command, flags, value, targets = split_exception(tokens, variables, values)
        entries.append({"line": line_number, "text": text, "comment": comment, "command": command,
                        "flags": flags, "value": value, "targets": targets, "used": 0})
    return entries


def covers(source_targets, written_targets):
    if set(source_targets) != set(written_targets):
        return False
    for key, written in written_targets.items():
        for kind, name in written:
            if not any(kind == pattern_kind and glob_match(name, pattern)
                       for pattern_kind, pattern in source_targets[key]):
                return False
    return True


def pair(tokens, entries):
    """The one source exception that a written exception comes from."""
    command, flags, value, targets = split_exception(tokens, {}, {})
    matches = []
    others = []
    for entry in entries:
        if entry["command"] != command or entry["flags"] != flags or not covers(entry["targets"], targets):
            continue
        if isinstance(value, float) and isinstance(entry["value"], float):
            same = abs(value - entry["value"]) <= 1e-6
        else:
            same = value == entry["value"]
        (matches if same else others).append(entry)
    if not matches and others:
        raise ViewError(f"value {value} differs from the source's "
                        + ", ".join(f"{entry['value']} on line {entry['line']}" for entry in others)
                        + f": {' '.join(tokens)}")
    if len(matches) != 1:
        raise ViewError(f"{len(matches)} source exceptions match: {' '.join(tokens)}")
    matches[0]["used"] += 1
    return matches[0]


def resolve_delay(tokens, arrivals):
    """A port delay with its reference pin turned into a number: the clock
    arrival at the pin, early or late as the timer takes it, goes into the
    delay, since a port's own clock edge has no latency."""
    command = tokens[0]
    value = None
    clock = None
    reference = None
    sides = []
    other = []
    ports = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "-clock":
            index += 1
            clock = tokens[index]
        elif token == "-reference_pin":
            index += 1
            pins = objects(tokens[index])
            if len(pins) != 1:
                raise ViewError(f"{command}: reference pin not one pin: {tokens[index]}")
            reference = pins[0][1]
        elif token in ("-min", "-max"):
            sides.append(token)
        elif token in ("-rise", "-fall", "-add_delay"):
            other.append(token)
        elif token.startswith("-") and value is None and re.fullmatch(r"-[0-9.]+", token):
            value = number(token)
        elif token.startswith("-"):
            raise ViewError(f"{command}: option {token} is not handled")
        elif value is None:
            value = number(token)
        else:
            found = objects(token)
            if not found or any(kind != "ports" for kind, _ in found):
                raise ViewError(f"{command}: not a port: {token}")
            ports += [name for _, name in found]
        index += 1
    if value is None or clock is None or not ports:
        raise ViewError(f"{command}: delay, clock or ports missing: {' '.join(tokens)}")
    clock_name = objects(clock)[0][1] if objects(clock) else unbrace(clock)
    results = []
    for side in sides or ["-max", "-min"]:
        delay = value
        if reference is not None:
            key = (reference, clock_name)
            if key not in arrivals:
                raise ViewError(f"no clock arrival of {clock_name} at {reference}")
            early, late = arrivals[key]
            if command == "set_input_delay":
                delay += late if side == "-max" else early
            else:
                delay -= early if side == "-max" else late
        options = f"-clock [get_clocks {{{clock_name}}}] {side}" + "".join(f" {flag}" for flag in other)
        results.append((command, options, delay, ports, reference))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", required=True, help="constraints as the timer wrote them")
    parser.add_argument("--arrivals", required=True, help="reference pin, clock, early and late arrival")
    parser.add_argument("--source", required=True, help="the project's constraints of the mode")
    parser.add_argument("--title", required=True, help="title line of the view")
    parser.add_argument("--output", required=True)
    parser.add_argument("--value", action="append", default=[], metavar="NAME=NUMBER",
                        help="value of a source variable as sign-off sets it, such as clk_period=813.8")
    arguments = parser.parse_args()

    try:
        # Read the values of the source's variables
        values = {}
        for setting in arguments.value:
            name, _, text = setting.partition("=")
            if not name or not text:
                raise ViewError(f"--value {setting}: not NAME=NUMBER")
            values[name] = number(text)

        # Read the arrivals, the source's exceptions and the written constraints
        arrivals = {}
        for line in open(arguments.arrivals):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ViewError(f"{arguments.arrivals}: unparsed line: {line.strip()}")
            arrivals[(fields[0], fields[1])] = (number(fields[2]), number(fields[3]))

        entries = source_exceptions(arguments.source, values)
        design = None
        clocks = []
        delays = {}
        environment = []
        drivers = []
        driven = set()
        derates = []
        paired = {}
        references = {}
        written = open(arguments.written).read().split("\n")
        for line_number, text in commands(written):
            if not text or text.startswith("#"):
                continue
            tokens = words(text)
            name = tokens[0]
            if name == "current_design":
                design = text
            elif name in CLOCKS:
                clocks.append(text)
            elif name in DELAYS:
                for command, options, delay, ports, reference in resolve_delay(tokens, arrivals):
                    delays.setdefault((command, options, f"{delay:.3f}"), []).extend(ports)
                    if reference is not None:
                        clock = re.search(r"\{(\S+)\}", options).group(1)
                        references.setdefault(clock, set()).add(reference)
            elif name in ENVIRONMENT:
                environment.append(text)
            elif name == "set_driving_cell":
                drivers.append(text)
                driven.update(port for kind, port in objects(tokens[-1]) if kind == "ports")
            elif name == "set_timing_derate":
                derates.append(text)
            elif name in EXCEPTIONS:
                entry = pair(tokens, entries)
                paired.setdefault(entry["line"], (entry, []))[1].append(text)
            else:
                raise ViewError(f"{arguments.written}:{line_number}: command {name} is not handled")

        lost = [entry for entry in entries if not entry["used"]]
        if lost:
            raise ViewError("source exceptions missing from the written constraints: "
                            + "; ".join(f"line {entry['line']}: {entry['text']}" for entry in lost))
        if design is None or not clocks or not delays:
            raise ViewError("the written constraints have no design, clocks or port delays")

        # Check that every input, the clock ports included, keeps its driving cell
        inputs = {port for (command, _, _), ports in delays.items() if command == "set_input_delay" for port in ports}
        for text in clocks:
            if text.startswith("create_clock"):
                inputs.update(port for kind, port in objects(words(text)[-1]) if kind == "ports")
        undriven = sorted(inputs - driven)
        if undriven:
            raise ViewError(f"inputs without a driving cell: {' '.join(undriven[:5])}")
        masters = {re.search(r"-lib_cell (\S+)", text).group(1) for text in drivers}
        if len(masters) != 1:
            raise ViewError(f"driving cells of more than one master: {' '.join(sorted(masters))}")

        # Write the view: clocks, port delays, loads, derates, exceptions
        with open(arguments.output, "w") as view:
            view.write(f"# {arguments.title}\n\n{design}\n\n# Clocks\n")
            view.write("\n".join(clocks) + "\n")

            view.write("\n# Port delays count from the clock edge at the clock's port. The source's budgets\n"
                       "# count from the clock arrival at one register near the mean arrival, which the\n"
                       "# timer takes early for -min inputs and -max outputs and late otherwise:\n")
            for clock, pins in sorted(references.items()):
                for pin in sorted(pins):
                    early, late = arrivals[(pin, clock)]
                    view.write(f"#   {clock}: {pin}, early {early:.3f}, late {late:.3f}\n")
            for (command, options, delay), ports in sorted(delays.items(), key=lambda item: (item[0][0], item[1][0], item[0][1])):
                view.write(f"{command} {delay} {options} [get_ports {{{' '.join(ports)}}}]\n")

            view.write("\n# Drivers and loads. The clock ports keep the driving cell of every input,\n"
                       "# since the clock arrivals that the port delays count from include it.\n")
            view.write("\n".join(grouped(drivers)) + "\n")
            view.write("\n".join(grouped(environment)) + "\n")
            view.write("\n# On-chip variation\n")
            view.write("\n".join(derates) + "\n")

            # Exceptions under the comment of the source lines that they come from
            reasons = {}
            for line in sorted(paired):
                entry, texts = paired[line]
                reasons.setdefault(tuple(entry["comment"]), []).extend(texts)
            for comment, texts in reasons.items():
                view.write("\n" + "\n".join(comment) + "\n")
                view.write("\n".join(grouped(texts)) + "\n")

        print(f"sdc view: {arguments.output}: {len(driven)} inputs with a driving cell, "
              f"{sum(len(p) for p in delays.values())} port delays, "
              f"{sum(len(t) for _, t in paired.values())} exceptions paired with {len(paired)} source lines")
    except (ViewError, OSError) as error:
        print(f"sdc view: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
