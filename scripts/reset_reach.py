#!/usr/bin/env python3
"""Reset reach check"""

import argparse
import json
import sys

# Register cells: the pins that clock them, clear them asynchronously, or drive
CLOCK_PINS = {"CLK", "EN_CLK", "RD_CLK", "WR_CLK", "clk"}
ASYNC_PINS = {"ARST", "CLR", "SET", "AD", "ALOAD", "RD_ARST"}
OUTPUT_PINS = {"Q", "RD_DATA", "rd_out"}
REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
# A latch's enable is its clock; its data is still data
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}


def is_register(cell):
    # A black box (a macro) holds state, and its clock is its pin clk
    kind = cell["type"]
    return kind in REGISTER_TYPES or kind.startswith("$mem") or not kind.startswith("$")


def main():
    # A register without the reset's asynchronous clear must not take data, an
    # enable, a select or a synchronous clear, through logic alone, from one that
    # the reset clears: an aresetn edge changes such a source between clock edges,
    # on a path that no timing check covers.
    parser = argparse.ArgumentParser(description="Find registers that read a register cleared by a reset")
    parser.add_argument("netlist", help="Yosys JSON of the flattened design")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--reset", required=True, help="reset port, cleared asynchronously")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
        module = design["modules"][arguments.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"reset reach: FAIL, cannot read {arguments.netlist}: {error}")
        return 2
    if arguments.reset not in module["ports"]:
        print(f"reset reach: FAIL, {arguments.top} has no port {arguments.reset}")
        return 2

    # Name each bit by its first public net
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    port_bits[bit] = name

    # Drivers: each bit's cell, and each register's name by its output
    drivers = {}
    registers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        if not directions:
            print(f"reset reach: FAIL, cell {cell_name} ({cell['type']}) has no pin directions")
            return 2
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name
        if is_register(cell):
            out = [bit for pin in OUTPUT_PINS for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
            label = names.get(out[0], cell_name) if out else cell_name
            registers[cell_name] = label.split("[")[0]

    def sources(bits):
        """Registers and input ports that reach the bits through logic alone."""
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits:
                found.add(("port", port_bits[bit]))
                continue
            cell_name = drivers.get(bit)
            if cell_name is None:
                continue
            if cell_name in registers:
                found.add(("register", cell_name))
                continue
            cell = module["cells"][cell_name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(b for b in pin_bits if isinstance(b, int))
        return found

    def pins_of(cell_name, wanted):
        cell = module["cells"][cell_name]
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            if pin in CLOCK_PINS:
                continue
            if wanted(pin, cell["type"]):
                bits.extend(pin_bits)
        return bits

    def is_async(pin, kind):
        return pin in ASYNC_PINS

    def is_data(pin, kind):
        # A latch's EN is the clock it opens on; every other input pin is data
        if kind in LATCH_TYPES and pin == "EN":
            return False
        return pin not in ASYNC_PINS and pin not in CLOCK_PINS

    # Registers that the reset clears asynchronously, to a fixed point
    # A register is cleared by the reset when its asynchronous pins reach the
    # reset port, or a register that the reset clears, through logic alone.
    async_sources = {name: sources(pins_of(name, is_async)) for name in registers}
    cleared = set()
    changed = True
    while changed:
        changed = False
        for name, found in async_sources.items():
            if name in cleared:
                continue
            if ("port", arguments.reset) in found or any(kind == "register" and source in cleared
                                                         for kind, source in found):
                cleared.add(name)
                changed = True

    # Registers without that clear that read one with it
    faults = []
    for name in sorted(registers, key=lambda item: registers[item]):
        if name in cleared:
            continue
        cell = module["cells"][name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"].get(pin) != "input" or not is_data(pin, cell["type"]):
                continue
            reached = sorted(registers[source] for kind, source in sources(cell["connections"][pin])
                             if kind == "register" and source in cleared)
            if reached:
                faults.append((registers[name], cell["type"], pin, reached))

    print(f"reset reach: {len(registers)} registers, {len(cleared)} cleared by {arguments.reset} at once")
    for target, kind, pin, reached in faults:
        shown = ", ".join(sorted(set(reached))[:6]) + (" ..." if len(set(reached)) > 6 else "")
        print(f"  {target} ({kind} {pin}) takes from {shown}")
    if faults:
        print(f"reset reach: FAIL, {len(faults)} register pins without {arguments.reset}'s clear read a register with it")
        return 1
    if not cleared:
        print(f"reset reach: FAIL, no register is cleared by {arguments.reset}: the netlist is not the design")
        return 1
    print(f"reset reach: PASS, no register without {arguments.reset}'s clear reads one with it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
