# Scan chains of a netlist

import argparse
import re
import sys

from netlist import Netlist

CHAINS = 16


def output_pins_of(models_path):
    outputs = {}
    with open(models_path) as handle:
        text = handle.read()
    for name, ports in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
        outputs[name] = set(re.findall(r"output\s+logic\s+(\w+)", ports))
    outputs["fakeram_256x128"] = {"rd_out"}
    return lambda master: outputs.get(master, set())


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist

    # The port that a net comes from through buffers and inverters, and the inversions on the way
    def source(self, net):
        inverted = False
        for _ in range(256):
            if self.netlist.ports.get(net) == "input":
                return net, inverted
            driver = self.netlist.driver(net)
            if driver is None:
                return None, inverted
            name, _ = driver
            master, pins = self.netlist.instances[name]
            if is_inverter(master):
                inverted = not inverted
            elif not is_buffer(master):
                return name, inverted
            net = pins["A"]
        return None, inverted

    # Walk one chain from its output gate back to its scan input
    def chain(self, index):
        netlist = self.netlist
        port = "scan_out[%d]" % index
        # Output buffers and inverters, then the gate that scan_mode opens
        inversions = 0
        net = port
        for _ in range(256):
            driver = netlist.driver(net)
            if driver is None:
                raise ValueError("%s has no driver" % port)
            gate, _ = driver
            master, pins = netlist.instances[gate]
            if is_inverter(master):
                inversions += 1
            elif not is_buffer(master):
                break
            net = pins["A"]
        if not master.startswith("AND2"):
            raise ValueError("%s is driven by %s, not an AND gate" % (port, master))
        link = None
        for pin in ("A", "B"):
            origin, inverted = self.source(pins[pin])
            if origin == "scan_mode" and not inverted:
                continue
            link = pins[pin]
        if link is None or sum(self.source(pins[pin])[0] == "scan_mode" for pin in ("A", "B")) != 1:
            raise ValueError("%s: gate %s is not one chain input and scan_mode" % (port, gate))

        flops = []
        latches = 0
        net = link
        for _ in range(100000):
            if net == "scan_in[%d]" % index:
                break
            if netlist.ports.get(net) == "input":
                raise ValueError("chain %d reaches port %s" % (index, net))
            driver = netlist.driver(net)
            if driver is None:
                raise ValueError("chain %d: net %s has no driver" % (index, net))
            name, pin = driver
            master, pins = netlist.instances[name]
            if is_buffer(master):
                net = pins["A"]
            elif is_inverter(master):
                inversions += 1
                net = pins["A"]
            elif master.startswith("DLL") and pin == "Q":
                latches += 1
                net = pins["D"]
            elif master.startswith("SDF") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"]
            elif master.startswith("DFFASRHQN") and pin == "QN":
                flops.append(name)
                net, inverted = self.mux_input(name, pins["D"])
                inversions += 1 + int(inverted)
            else:
                raise ValueError("chain %d: %s (%s) pin %s is no scan element" % (index, name, master, pin))
        else:
            raise ValueError("chain %d does not end" % index)
        flops.reverse()
        return flops, latches, inversions % 2 == 1

    # Scan input of a flop behind a multiplexer (the AO22 input that scan_en
    # selects), and whether buffering between them inverts
    def mux_input(self, flop, net):
        inverted = False
        for _ in range(256):
            driver = self.netlist.driver(net)
            if driver is None:
                raise ValueError("%s: data pin undriven" % flop)
            name, _ = driver
            master, pins = self.netlist.instances[name]
            if is_inverter(master):
                inverted = not inverted
            elif not is_buffer(master):
                break
            net = pins["A"]
        if not master.startswith("AO22"):
            raise ValueError("%s: data pin driven by %s, not a scan multiplexer" % (flop, master))
        for select, data in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
            origin, select_inverted = self.source(pins[select])
            if origin == "scan_en" and not select_inverted:
                return pins[data], inverted
        raise ValueError("%s: multiplexer %s has no input selected by scan_en" % (flop, name))


# Scan flops: every scan twin, and every flop with a set or clear behind a
# multiplexer. Spare flops (spare_*) stay off the chains and are counted apart.
def is_spare_flop(name, master):
    return name.startswith("spare_") and master.startswith(("SDF", "DFF"))


def scan_flops_of(tracer):
    scan = set()
    spare = {}
    for name, (master, pins) in tracer.netlist.instances.items():
        if is_spare_flop(name, master):
            spare[name] = master
        elif master.startswith("SDF"):
            scan.add(name)
        elif master.startswith("DFFASRHQN"):
            try:
                tracer.mux_input(name, pins["D"])
                scan.add(name)
            except ValueError:
                pass
    return scan, spare


def listed_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) registers", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--listed", help="chain lengths that stitching reported")
    parser.add_argument("--table", required=True, help="chain table for the shift bench")
    parser.add_argument("--order", help="flops of each chain, scan input first")
    arguments = parser.parse_args()

    print("scan chains: reading %s" % arguments.netlist)
    netlist = Netlist(arguments.netlist)
    netlist.link(output_pins_of(arguments.models))
    print("scan chains: %d instances" % len(netlist.instances))

    tracer = Tracer(netlist)
    listed = listed_lengths(arguments.listed) if arguments.listed else {}
    failures = 0
    table = []
    order = []
    on_chains = 0
    chained = set()
    for index in range(CHAINS):
        try:
            flops, latches, inverting = tracer.chain(index)
        except ValueError as error:
            print("FAIL  chain %d: %s" % (index, error))
            failures += 1
            table.append(0)
            continue
        on_chains += len(flops)
        chained.update(flops)
        table.append(len(flops) | (int(inverting) << 15))
        order.append("chain %d: %s" % (index, " ".join(flops)))
        text = "chain %2d: %d flops, %d lockup latches, %s" % (
            index, len(flops), latches, "inverting" if inverting else "not inverting")
        if listed and listed.get(index) != len(flops):
            print("FAIL  %s, stitching reported %s" % (text, listed.get(index)))
            failures += 1
        else:
            print("pass  %s" % text)

    scan_flops, spare_flops = scan_flops_of(tracer)
    off_chains = sorted(scan_flops - chained)
    not_scan = sorted(chained - scan_flops - set(spare_flops))
    if off_chains or not_scan:
        print("FAIL  %d flops on chains, %d scan flops in the netlist, %d of them off the chains %s, %d others on chains %s" % (
            on_chains, len(scan_flops), len(off_chains), " ".join(off_chains[:4]), len(not_scan), " ".join(not_scan[:4])))
        failures += 1
    else:
        print("pass  %d flops on chains, every scan flop of the netlist" % on_chains)
    spares_on_chains = sorted(chained & set(spare_flops))
    twins = sum(master.startswith("SDF") for master in spare_flops.values())
    text = "%d spare flops set apart (%d scan, %d with clear), %d of them on a chain" % (
        len(spare_flops), twins, len(spare_flops) - twins, len(spares_on_chains))
    if spares_on_chains:
        print("FAIL  %s %s" % (text, " ".join(spares_on_chains[:4])))
        failures += 1
    else:
        print("pass  %s" % text)

    # Clock gates whose test enable is tied low pass no shift edge while closed
    gates = 0
    tied = 0
    spare_gates = 0
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("ICG") and name.startswith("spare_"):
            spare_gates += 1
        elif master.startswith("ICG"):
            gates += 1
            driver = netlist.driver(pins.get("SE", ""))
            if driver and netlist.instances[driver[0]][0].startswith("TIELO"):
                tied += 1
    print("note  %d of %d clock gates have their test enable tied low, %d spare clock gates set apart" % (tied, gates, spare_gates))

    with open(arguments.table, "w") as handle:
        handle.write("".join("%04x\n" % entry for entry in table))
    if arguments.order:
        with open(arguments.order, "w") as handle:
            handle.write("\n".join(order) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
