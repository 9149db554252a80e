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
CLOCK_PINS = ("CLK",)


# A cell's function, without its drive strength and threshold flavour
def function(master):
    return re.sub(r"x[0-9p]+(f)?_ASAP7_75t_(L|R|SL)$", "", master)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


# Output pins of every cell in the Liberty files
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
        self.netlist.link(lambda master: outputs.get(master, set()))
        self.hashes = {}

    def instance(self, name):
        return self.netlist.instances[name]

    def registers(self):
        return {name for name, (master, _) in self.netlist.instances.items() if is_sequential(master)}

    # Input pins of a cell, in pin order
    def inputs(self, name):
        master, pins = self.instance(name)
        outputs = self.outputs.get(master, set())
        return sorted((pin, net) for pin, net in pins.items() if pin.split("[")[0] not in outputs)

    # Hash of the logic that drives a net, back to registers, macros and ports;
    # gate and net names do not count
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

    # Gates of the cones behind the given nets, up to registers, macros, ports
    # and the nets that the start design already has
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
    parser = argparse.ArgumentParser(description="Registers whose fan-in cones changed, and the gates to copy")
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--changes", required=True, help="register pins whose function changes")
    parser.add_argument("--tcl", required=True, help="changes, as Tcl lists for the ECO script")
    parser.add_argument("--report", required=True, help="cells added and dropped, as a table")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Read both netlists
    outputs = output_pins(arguments.libraries)
    print("cones: %d cells in the Liberty files" % len(outputs))
    old = Design(arguments.old, outputs)
    new = Design(arguments.new, outputs)
    print("cones: %d and %d instances" % (len(old.netlist.instances), len(new.netlist.instances)))

    # Nets of the frozen netlist that the start database still has, driven by the same pin, by the
    # structure behind them
    start = Netlist(arguments.start)
    start.link(lambda master: outputs.get(master, set()))
    existing = {}
    for net, driver in old.netlist.drivers.items():
        if start.drivers.get(net) == driver:
            existing.setdefault(old.cone_hash(net), net)
    print("cones: %d nets of the frozen netlist kept in the start database" % len(existing))

    # Registers that the change adds, and the register pins that it names as changed
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        print("FAIL: registers removed: %s" % " ".join(removed))
        return 1
    changed = []
    with open(arguments.changes) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            register, pin = line.split()
            if register not in new_registers or register not in old_registers:
                print("FAIL: changed register %s is not in both netlists" % register)
                return 1
            if pin not in new.instance(register)[1]:
                print("FAIL: register %s has no pin %s" % (register, pin))
                return 1
            changed.append({"register": register, "pin": pin})

    # Cones that differ among the named pins, as a check on the list; gate and net names do not count
    for item in changed:
        same = new.cone_hash(new.instance(item["register"])[1][item["pin"]]) == \
            old.cone_hash(old.instance(item["register"])[1][item["pin"]])
        print("cones: %s/%s %s" % (item["register"], item["pin"], "same structure" if same else "changed"))
    print("cones: %d registers added, %d register pins changed" % (len(added), len(changed)))

    # Gates to copy: the cones of the changed pins and of every pin of the new registers
    roots = []
    for item in changed:
        roots.append(new.instance(item["register"])[1][item["pin"]])
    for name in added:
        roots.extend(net for _, net in new.inputs(name))
    def reusable(net):
        driver = new.netlist.driver(net)
        if driver is None or is_sequential(new.instance(driver[0])[0]):
            return False
        return new.cone_hash(net) in existing
    cells = new.cone_cells(roots, reusable)

    # Gates that drop out: the old cones of the changed pins, less what unchanged pins still read
    old_roots = [old.instance(item["register"])[1][item["pin"]] for item in changed]
    old_cells = old.cone_cells(old_roots)
    kept_roots = []
    changed_keys = {(item["register"], item["pin"]) for item in changed}
    for name in old_registers:
        for pin, net in old.inputs(name):
            if (name, pin) not in changed_keys:
                kept_roots.append(net)
    old_ports = [net for net, kind in old.netlist.ports.items() if kind == "output"]
    still_read = old.cone_cells(kept_roots + old_ports)
    dropped = old_cells - still_read

    # Boundary of the copied cones: what drives each net that they read
    def boundary(net):
        if new.netlist.ports.get(net) == "input":
            return {"kind": "port", "name": net}
        driver = new.netlist.driver(net)
        if driver is None:
            return {"kind": "undriven", "name": net}
        name, pin = driver
        if name in cells:
            return {"kind": "cone", "name": net}
        if is_sequential(new.instance(name)[0]):
            return {"kind": "register", "name": name, "pin": pin}
        return {"kind": "existing", "name": existing[new.cone_hash(net)]}

    nets = {}
    for name in sorted(cells) + added:
        for pin, net in new.instance(name)[1].items():
            nets[net] = boundary(net)

    # Write the changes as Tcl lists; names go in braces, since they hold brackets and dollars
    def braced(items):
        return "{" + " ".join(braced(item) if isinstance(item, (list, tuple)) else "{%s}" % item for item in items) + "}"

    def instance_entry(name):
        master, pins = new.instance(name)
        return [name, master, [value for pin in sorted(pins) for value in (pin, pins[pin])]]

    def net_entry(net):
        item = nets[net]
        return [net, item["kind"], item["name"], item.get("pin", "")]

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by eco/cones.py from the frozen and changed netlists; do not edit\n")
        handle.write("set eco_registers %s\n" % braced([instance_entry(name) for name in added]))
        handle.write("set eco_cells %s\n" % braced([instance_entry(name) for name in sorted(cells)]))
        handle.write("set eco_changed %s\n" % braced(
            [[item["register"], item["pin"], new.instance(item["register"])[1][item["pin"]]] for item in changed]))
        handle.write("set eco_nets %s\n" % braced([net_entry(net) for net in sorted(nets)]))
        handle.write("set eco_dropped %s\n" % braced(sorted(dropped)))

    # Report the difference
    added_masters = Counter(new.instance(name)[0] for name in list(cells) + added)
    dropped_masters = Counter(old.instance(name)[0] for name in dropped)
    with open(arguments.report, "w") as handle:
        handle.write("registers added: %s\n" % " ".join(added))
        for item in changed:
            handle.write("register pin changed: %s/%s\n" % (item["register"], item["pin"]))
        handle.write("%-28s %6s %6s\n" % ("cell", "added", "dropped"))
        for master in sorted(set(added_masters) | set(dropped_masters)):
            handle.write("%-28s %6d %6d\n" % (master, added_masters[master], dropped_masters[master]))
        handle.write("%-28s %6d %6d\n" % ("total", sum(added_masters.values()), sum(dropped_masters.values())))
    print("cones: %d cells to add (%d registers, %d gates), %d gates drop out" % (
        len(cells) + len(added), len(added), len(cells), len(dropped)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
