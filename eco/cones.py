# Changed register cones between two synthesized netlists

import argparse
import hashlib
import re
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from cell_models import parse, read_text  # noqa: E402
from netlist import Netlist  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "fakeram")


# Strip the drive strength and threshold flavour from a cell's name
def function(master):
    return re.sub(r"x[0-9p]+(f)?_ASAP7_75t_(L|R|SL)$", "", master)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


# Read the output pins of every cell in the Liberty files
def output_pins(paths):
    outputs = {}
    for path in paths:
        for library in parse(read_text(path)).children("library"):
            for cell in library.children("cell"):
                pins = set()
                for pin in cell.children("pin"):
                    if pin.attributes.get("direction") == "output":
                        pins.add(pin.arguments[0])
                for bus in cell.children("bus"):
                    if bus.attributes.get("direction") == "output":
                        pins.add(bus.arguments[0])
                outputs[cell.arguments[0]] = pins
    return outputs


class Design:
    def __init__(self, path, outputs):
        self.netlist = Netlist(path)
        self.outputs = outputs
        # Stop on a connected cell that no Liberty file gives, since its nets
        # would read as undriven
        unknown = sorted({master for master, pins in self.netlist.instances.values() if pins and master not in outputs})
        if unknown:
            raise SystemExit("FAIL: %s: no Liberty cell for %s" % (path, " ".join(unknown)))
        self.netlist.link(lambda master: outputs.get(master, set()))
        self.hashes = {}

    def instance(self, name):
        return self.netlist.instances[name]

    def registers(self):
        return {name for name, (master, _) in self.netlist.instances.items() if is_sequential(master)}

    # List a cell's input pins, in pin order
    def inputs(self, name):
        master, pins = self.instance(name)
        outputs = self.outputs.get(master, set())
        return sorted((pin, net) for pin, net in pins.items() if pin.split("[")[0] not in outputs)

    # Hash the logic that drives a net, back to registers, macros and ports;
    # gate and net names, drive strengths and flavours do not count
    def cone_hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                continue
            self.hashes[current] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def key(self, net):
        if self.netlist.ports.get(net) == "input":
            return ("port", net), []
        driver = self.netlist.driver(net)
        if driver is None:
            return ("undriven", net), []
        name, pin = driver
        master, _ = self.instance(name)
        if is_sequential(master):
            return ("register", name, pin), []
        inputs = self.inputs(name)
        pending = [input_net for _, input_net in inputs if input_net not in self.hashes]
        if pending:
            return None, pending
        return (function(master), pin, tuple((input_pin, self.hashes[input_net]) for input_pin, input_net in inputs)), []

    # Collect the gates of the cones behind the given nets, up to registers,
    # macros, ports and the nets that the start design already has
    def cone_cells(self, nets, reusable=None):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if reusable and reusable(net):
                continue
            driver = self.netlist.driver(net)
            if driver is None:
                continue
            name, _ = driver
            master, _ = self.instance(name)
            if is_sequential(master) or name in cells:
                continue
            cells.add(name)
            stack.extend(input_net for _, input_net in self.inputs(name))
        return cells


def main():
    parser = argparse.ArgumentParser(description="Registers whose fan-in cones changed, and the gates to add and drop")
    parser.add_argument("--old", required=True, help="netlist before the change")
    parser.add_argument("--new", required=True, help="netlist after the change")
    parser.add_argument("--start", help="netlist of the start database (default: the old netlist)")
    parser.add_argument("--changes", help="register pins to take, one 'register pin' a line (default: every pin whose cone changed)")
    parser.add_argument("--tcl", help="changes, as Tcl lists for an ECO script")
    parser.add_argument("--report", required=True, help="changed pins and the gates added and dropped")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Read both netlists
    outputs = output_pins(arguments.libraries)
    print("cones: %d cells in the Liberty files" % len(outputs))
    old = Design(arguments.old, outputs)
    new = Design(arguments.new, outputs)
    print("cones: %d and %d instances" % (len(old.netlist.instances), len(new.netlist.instances)))

    # Index the nets of the old netlist that the start database still has,
    # driven by the same pin, by the structure behind them
    start = Design(arguments.start, outputs).netlist if arguments.start else old.netlist
    existing = {}
    for net, driver in old.netlist.drivers.items():
        if start.drivers.get(net) == driver:
            existing.setdefault(old.cone_hash(net), net)
    print("cones: %d nets of the old netlist kept in the start database" % len(existing))

    # Compare the registers
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    # Find the register pins whose cone structure differs
    different = []
    for name in sorted(old_registers & new_registers):
        old_pins = dict(old.inputs(name))
        for pin, net in new.inputs(name):
            if pin not in old_pins or new.cone_hash(net) != old.cone_hash(old_pins[pin]):
                different.append((name, pin))

    # Take the named pins, each checked against the structure, or all that differ
    if arguments.changes:
        changed = []
        with open(arguments.changes) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if not line:
                    continue
                fields = line.split()
                if len(fields) != 2:
                    print("FAIL: %s: not 'register pin': %s" % (arguments.changes, line))
                    return 1
                register, pin = fields
                if register not in new_registers or register not in old_registers:
                    print("FAIL: changed register %s is not in both netlists" % register)
                    return 1
                if pin not in new.instance(register)[1]:
                    print("FAIL: register %s has no pin %s" % (register, pin))
                    return 1
                changed.append((register, pin))
        for item in changed:
            print("cones: %s/%s %s" % (item[0], item[1], "changed" if item in different else "same structure"))
        for item in different:
            if item not in changed:
                print("cones: %s/%s changed, not taken" % item)
    else:
        changed = different
    print("cones: %d registers added, %d removed, %d register pins changed" % (len(added), len(removed), len(changed)))

    # Collect the gates to add: the cones of the changed pins and of every pin
    # of the new registers, less what the start design already has
    roots = [new.instance(register)[1][pin] for register, pin in changed]
    for name in added:
        roots.extend(net for _, net in new.inputs(name))

    def reusable(net):
        driver = new.netlist.driver(net)
        if driver is None or is_sequential(new.instance(driver[0])[0]):
            return False
        return new.cone_hash(net) in existing
    cells = new.cone_cells(roots, reusable)

    # Name what drives each net that the added cones read
    def boundary(net):
        if new.netlist.ports.get(net) == "input":
            return ("port", net, "")
        driver = new.netlist.driver(net)
        if driver is None:
            return ("undriven", net, "")
        name, pin = driver
        if name in cells:
            return ("cone", net, "")
        if is_sequential(new.instance(name)[0]):
            return ("register", name, pin)
        return ("existing", existing[new.cone_hash(net)], "")

    nets = {}
    for name in sorted(cells) + added:
        for pin, net in new.instance(name)[1].items():
            nets[net] = boundary(net)
    for register, pin in changed:
        net = new.instance(register)[1][pin]
        nets[net] = boundary(net)

    # Find the gates that drop out: the old cones of the changed pins and
    # removed registers, less what the other pins, the outputs and the added
    # cones still read
    old_roots = [old.instance(register)[1][pin] for register, pin in changed]
    for name in removed:
        old_roots.extend(net for _, net in old.inputs(name))
    kept_roots = []
    for name in old_registers - set(removed):
        for pin, net in old.inputs(name):
            if (name, pin) not in changed:
                kept_roots.append(net)
    kept_roots.extend(net for net, kind in old.netlist.ports.items() if kind == "output")
    kept_roots.extend(name for kind, name, _ in nets.values() if kind == "existing")
    dropped = old.cone_cells(old_roots) - old.cone_cells(kept_roots)

    # Write the changes as Tcl lists; names go in braces, since they hold brackets and dollars
    def braced(items):
        return "{" + " ".join(braced(item) if isinstance(item, (list, tuple)) else "{%s}" % item for item in items) + "}"

    def instance_entry(name):
        master, pins = new.instance(name)
        return [name, master, [value for pin in sorted(pins) for value in (pin, pins[pin])]]

    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write("# Generated by eco/cones.py from the old and new netlists; do not edit\n")
            handle.write("set eco_registers %s\n" % braced([instance_entry(name) for name in added]))
            handle.write("set eco_removed %s\n" % braced(removed))
            handle.write("set eco_cells %s\n" % braced([instance_entry(name) for name in sorted(cells)]))
            handle.write("set eco_changed %s\n" % braced(
                [[register, pin, new.instance(register)[1][pin]] for register, pin in changed]))
            handle.write("set eco_nets %s\n" % braced([[net] + list(nets[net]) for net in sorted(nets)]))
            handle.write("set eco_dropped %s\n" % braced(sorted(dropped)))

    # Report the difference: pins, then each cell, then the count by master
    added_masters = Counter(new.instance(name)[0] for name in list(cells) + added)
    dropped_masters = Counter(old.instance(name)[0] for name in dropped)
    with open(arguments.report, "w") as handle:
        handle.write("%-9s %-32s %s\n" % ("change", "register pin or cell", "master"))
        for name in added:
            handle.write("%-9s %-32s %s\n" % ("register", name, new.instance(name)[0]))
        for name in removed:
            handle.write("%-9s %-32s %s\n" % ("removed", name, old.instance(name)[0]))
        for register, pin in changed:
            handle.write("%-9s %-32s %s\n" % ("pin", "%s/%s" % (register, pin), new.instance(register)[0]))
        for name in sorted(cells):
            handle.write("%-9s %-32s %s\n" % ("add", name, new.instance(name)[0]))
        for name in sorted(dropped):
            handle.write("%-9s %-32s %s\n" % ("drop", name, old.instance(name)[0]))
        handle.write("\n%-28s %6s %6s\n" % ("master", "added", "dropped"))
        for master in sorted(set(added_masters) | set(dropped_masters)):
            handle.write("%-28s %6d %6d\n" % (master, added_masters[master], dropped_masters[master]))
        handle.write("%-28s %6d %6d\n" % ("total", sum(added_masters.values()), sum(dropped_masters.values())))
    print("cones: %d cells to add (%d registers, %d gates), %d gates drop out" % (
        len(cells) + len(added), len(added), len(cells), len(dropped)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
