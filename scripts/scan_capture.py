# Scan capture map of a netlist

import argparse
import re
import sys

from netlist import Netlist, DECLARATION, INSTANCE
from scan_chains import CHAINS, Tracer, is_buffer, is_inverter, listed_lengths, output_pins_of, scan_flops_of

# Flops left off the chains by the scan stage: the reset synchronizers, which
# take their data from the reset ports. Holding rst_n and aresetn high through
# the load leaves each of them at 1.
UNCHAINED = {
    "u_reset.u_rst_sync.stage": 1,
    "u_reset.u_rst_sync.rst_n_out": 1,
    "u_reset.u_clear_sync.stage": 1,
    "u_reset.u_clear_sync.q": 1,
    "u_reset.u_core_sync.stage": 1,
    "u_reset.u_core_sync.q": 1,
}

SRAM_MASTER = "fakeram_256x128"
MAX_SRAMS = 16
REGISTER = re.compile(r"^((?:[A-Za-z_]\w*(?:\[\d+\])*\.)*)([A-Za-z_]\w*)((?:\[\d+\])*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


# Statements of the module body that are neither declarations nor instances
def unparsed_statements(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return [statement.strip() for statement in body.split(";")
            if statement.strip() and not DECLARATION.match(statement) and not INSTANCE.match(statement)]


# RTL register bit of a flop: the scope and element that hold it, and the bit
# within the element's packed value, counted from its least significant bit
def register_bit(name):
    match = REGISTER.match(name)
    if match is None:
        return None
    scope, variable, indices = match.groups()
    numbers = re.findall(r"\[(\d+)\]", indices)
    if not numbers:
        return scope + variable, 0, name.split("$")[0]
    element = scope + variable + "".join("[%s]" % number for number in numbers[:-1])
    return element, int(numbers[-1]), name.split("$")[0]


# Clock port of a flop's clock pin, through the tree's buffers and clock gates
def clock_of(netlist, net):
    gates = 0
    for _ in range(256):
        if netlist.ports.get(net) == "input":
            return net, gates
        driver = netlist.driver(net)
        if driver is None:
            return None, gates
        name, _ = driver
        master, pins = netlist.instances[name]
        if is_buffer(master) or is_inverter(master):
            net = pins["A"]
        elif master.startswith("ICG"):
            gates += 1
            net = pins["CLK"]
        else:
            return None, gates
    return None, gates


# Walk one chain from scan_out back to scan_in, keeping for each flop the
# inversion from its value (the state that D loads) to scan_out
def trace_chain(tracer, index):
    netlist = tracer.netlist
    port = "scan_out[%d]" % index
    inverted = 0
    net = port
    for _ in range(256):
        driver = netlist.driver(net)
        if driver is None:
            raise ValueError("%s has no driver" % port)
        gate, _ = driver
        master, pins = netlist.instances[gate]
        if is_inverter(master):
            inverted ^= 1
        elif not is_buffer(master):
            break
        net = pins["A"]
    if not master.startswith("AND2"):
        raise ValueError("%s is driven by %s, not an AND gate" % (port, master))
    links = [pins[pin] for pin in ("A", "B") if tracer.source(pins[pin]) != ("scan_mode", False)]
    if len(links) != 1:
        raise ValueError("%s: gate %s is not one chain input and scan_mode" % (port, gate))

    flops = []
    net = links[0]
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
            inverted ^= 1
            net = pins["A"]
        elif master.startswith("DLL") and pin == "Q":
            net = pins["D"]
        elif master.startswith("SDF") and pin == "QN":
            inverted ^= 1
            flops.append((name, inverted))
            net = pins["SI"]
        elif master.startswith("DFFASRHQN") and pin == "QN":
            inverted ^= 1
            flops.append((name, inverted))
            net, through = tracer.mux_input(name, pins["D"])
            inverted ^= int(through)
        else:
            raise ValueError("chain %d: %s (%s) pin %s is no scan element" % (index, name, master, pin))
    else:
        raise ValueError("chain %d does not end" % index)
    flops.reverse()
    return [(name, inverted ^ to_out, to_out) for name, to_out in flops]


def escaped(name):
    return "\\%s " % name


# Bench tasks that load the RTL copies' registers from the chain values and
# read them back, read the synchronizers, and load and compare the SRAMs
def write_tasks(path, source, elements, unchained, srams):
    lines = ["// Generated by scripts/scan_capture.py from %s" % source, ""]

    for copy in ("expected", "shadow"):
        lines += ["// Load the %s copy's registers; bits that no flop holds take random values" % copy,
                  "task automatic load_%s();" % copy]
        for element, bits in elements:
            target = "%s.%s" % (copy, element)
            lines += ["  begin",
                      "    logic [$bits(%s)-1:0] value;" % target,
                      "    for (int position = 0; position < $bits(value); position++) value[position] = 1'($urandom);"]
            lines += ["    value[%d] = chain_value[%d][%d];" % (bit, chain, position) for bit, chain, position in bits]
            lines += ["    %s = type(%s)'(value);" % (target, target), "  end"]
        for name, value, _ in unchained:
            lines.append("  %s.%s = 1'b%d;" % (copy, name, value))
        lines += ["endtask", ""]

        lines += ["// Read the %s copy's registers" % copy,
                  "task automatic read_%s();" % copy]
        for element, bits in elements:
            source_path = "%s.%s" % (copy, element)
            lines += ["  begin",
                      "    logic [$bits(%s)-1:0] value;" % source_path,
                      "    value = %s;" % source_path]
            lines += ["    %s_next[%d][%d] = value[%d];" % (copy, chain, position, bit) for bit, chain, position in bits]
            lines.append("  end")
        for index, (name, _, _) in enumerate(unchained):
            lines.append("  %s_synchronizers[%d] = %s.%s;" % (copy, index, copy, name))
        lines += ["endtask", ""]

    lines += ["// Width of each register against the highest bit that a flop names",
              "task automatic check_widths(output int unmapped, output int wrong);",
              "  unmapped = 0;",
              "  wrong = 0;"]
    for element, bits in elements:
        width = "$bits(expected.%s)" % element
        highest = max(bit for bit, _, _ in bits)
        lines += ["  if (%s <= %d) begin" % (width, highest),
                  "    wrong++;",
                  "    $display(\"FAIL  %s: %%0d bits in the RTL, a flop names bit %d\", %s);" % (element, highest, width),
                  "  end",
                  "  if (%s != %d) begin" % (width, len(bits)),
                  "    $display(\"note  %s: %%0d of %%0d bits held by no flop\", %s - %d, %s);" % (element, width, len(bits), width),
                  "  end",
                  "  unmapped += %s - %d;" % (width, len(bits))]
    lines += ["endtask", ""]

    lines += ["// Value of each synchronizer flop in its netlist cell",
              "task automatic read_netlist_synchronizers();"]
    for index, (_, _, instance) in enumerate(unchained):
        lines.append("  netlist_synchronizers[%d] = ~netlist.%s.IQN;" % (index, escaped(instance)))
    lines += ["endtask", ""]

    lines += ["// Load each SRAM alike in the netlist and in both RTL copies",
              "task automatic load_srams();"]
    for index, (instance, element) in enumerate(srams):
        for name in ("netlist.%s" % escaped(instance), "expected.%s" % element, "shadow.%s" % element):
            lines += ["  %s.memory = sram_memory[%d];" % (name, index),
                      "  %s.rd_out = sram_read[%d];" % (name, index)]
    lines += ["endtask", ""]

    lines += ["// Compare every word and the read data of each SRAM",
              "task automatic compare_srams(input int pattern);"]
    for instance, element in srams:
        names = ("netlist.%s" % escaped(instance), "expected.%s" % element, "shadow.%s" % element)
        lines += ["  for (int address = 0; address < 256; address++) begin",
                  "    compare_word(pattern, \"%s\", address, %s);" % (element, ", ".join("%s.memory[address]" % name for name in names)),
                  "  end",
                  "  compare_word(pattern, \"%s\", -1, %s);" % (element, ", ".join("%s.rd_out" % name for name in names))]
    lines += ["endtask", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Map the scan flops of a netlist to the RTL's registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--listed", help="chain lengths that stitching reported")
    parser.add_argument("--flops", required=True, help="flop table for the capture bench")
    parser.add_argument("--tasks", required=True, help="bench tasks that load and read the RTL's registers")
    arguments = parser.parse_args()

    print("scan capture map: reading %s" % arguments.netlist)
    failures = 0
    unparsed = unparsed_statements(arguments.netlist)
    if unparsed:
        print("FAIL  %d statements of the netlist not parsed, first: %s" % (len(unparsed), unparsed[0][:120]))
        failures += 1
    netlist = Netlist(arguments.netlist)
    netlist.link(output_pins_of(arguments.models))
    tracer = Tracer(netlist)
    listed = listed_lengths(arguments.listed) if arguments.listed else {}

    # Chains, with each flop's inversions
    chains = []
    for index in range(CHAINS):
        try:
            flops = trace_chain(tracer, index)
        except ValueError as error:
            print("FAIL  chain %d: %s" % (index, error))
            failures += 1
            flops = []
        if listed and listed.get(index) != len(flops):
            print("FAIL  chain %d: %d flops, stitching reported %s" % (index, len(flops), listed.get(index)))
            failures += 1
        chains.append(flops)
    chained = {name for flops in chains for name, _, _ in flops}

    # Every flop of the netlist: on a chain, a spare, a listed synchronizer, or a fault
    scan_flops, spare_flops = scan_flops_of(tracer)
    unchained = []
    others = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not is_flop(master) or name in chained or name in spare_flops:
            continue
        mapped = register_bit(name)
        if mapped and mapped[2] in UNCHAINED:
            unchained.append((mapped[2], UNCHAINED[mapped[2]], name))
        else:
            others.append(name)
    if others:
        print("FAIL  %d flops off the chains, neither spares nor listed: %s" % (len(others), " ".join(others[:4])))
        failures += 1
    missing = sorted(set(UNCHAINED) - {name for name, _, _ in unchained})
    if missing:
        print("FAIL  listed synchronizer flops not in the netlist: %s" % " ".join(missing))
        failures += 1
    if scan_flops - chained:
        print("FAIL  %d scan flops off the chains" % len(scan_flops - chained))
        failures += 1

    # Clock of every compared flop
    clocks = {}
    gated = 0
    table = []
    elements = {}
    registers = {}
    unmapped = []
    for index, flops in enumerate(chains):
        for position, (name, to_flop, to_out) in enumerate(flops):
            master, pins = netlist.instances[name]
            clock, gates = clock_of(netlist, pins.get("CLK", ""))
            if clock not in ("clk", "aclk"):
                print("FAIL  %s: clock pin not reached from clk or aclk" % name)
                failures += 1
                clock = "none"
            clocks[clock] = clocks.get(clock, 0) + 1
            gated += int(gates > 0)
            mapped = register_bit(name)
            if mapped is None:
                unmapped.append(name)
                continue
            element, bit, register = mapped
            if register in registers:
                print("FAIL  %s and %s name the same RTL bit" % (registers[register], name))
                failures += 1
            registers[register] = name
            elements.setdefault(element, []).append((bit, index, position))
            table.append("%d %d %d %d %d %s" % (index, position, to_flop, to_out, int(clock == "aclk"), register))
    if unmapped:
        print("FAIL  %d chain flops whose names map to no RTL register: %s" % (len(unmapped), " ".join(unmapped[:4])))
        failures += 1
    for name, _, instance in unchained:
        master, pins = netlist.instances[instance]
        clock, gates = clock_of(netlist, pins.get("CLK", ""))
        if clock not in ("clk", "aclk"):
            print("FAIL  %s: clock pin not reached from clk or aclk" % instance)
            failures += 1
        table.append("-1 -1 0 0 %d %s" % (int(clock == "aclk"), name))

    srams = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master == SRAM_MASTER:
            srams.append((name, name))
    if not 0 < len(srams) <= MAX_SRAMS:
        print("FAIL  %d SRAMs in the netlist, the bench takes 1 to %d" % (len(srams), MAX_SRAMS))
        failures += 1

    lengths = [len(flops) for flops in chains]
    print("scan capture map: %d chains of %d to %d flops, %d flops on them (%s), %d behind a clock gate" % (
        CHAINS, min(lengths), max(lengths), sum(lengths),
        ", ".join("%d on %s" % (count, clock) for clock, count in sorted(clocks.items())), gated))
    print("scan capture map: %d RTL elements hold them; %d synchronizer flops off the chains (%s); %d spare flops off the chains, not compared" % (
        len(elements), len(unchained), ", ".join(name for name, _, _ in unchained), len(spare_flops)))
    print("scan capture map: %d SRAMs loaded alike in the netlist and the RTL" % len(srams))

    with open(arguments.flops, "w") as handle:
        handle.write("\n".join(table) + "\n")
    ordered = sorted(elements.items())
    write_tasks(arguments.tasks, arguments.netlist, ordered, unchained, srams)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
