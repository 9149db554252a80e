# Toggle counts of a window as an activity file

import argparse
import re
import sys

from netlist import Netlist

FIELD = re.compile("\x01([a-z]+)\x02([^\x01']*)")

# The simulator writes the second of two underscores, like other special
# characters, as __0 and two hex digits
ENCODED = re.compile(r"__0([0-9A-F]{2})")


# Brackets are escaped in net and pin names; the timer reads instance names as
# they stand, dots and dollars included
def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write the simulator's toggle counts of one window as SAIF")
    parser.add_argument("--log", required=True, help="run log with the WINDOW open_ps and close_ps lines")
    parser.add_argument("--toggles", required=True, help="toggle counts written at the window's end")
    parser.add_argument("--netlist", required=True, help="the simulated netlist")
    parser.add_argument("--scope", required=True, help="hierarchy of the netlist, such as TOP.focsani_tb.dut")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    times = {}
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"WINDOW (open|close)_ps (\d+)", line)
            if match:
                times[match.group(1)] = int(match.group(2))
    if "open" not in times or "close" not in times:
        print("toggle saif: FAIL, %s gives no window" % arguments.log)
        return 1
    duration = times["close"] - times["open"]

    # Both directions of each net of the netlist's own module; the simulator
    # sums the cells' own counters over all instances of a cell, so those are
    # not used
    counts = {}
    with open(arguments.toggles) as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            fields = dict(FIELD.findall(line))
            signal = fields.get("o", "")
            if fields.get("h") != arguments.scope or not signal.endswith(("0->1", "1->0")):
                continue
            name = ENCODED.sub(lambda match: chr(int(match.group(1), 16)), signal.rsplit(":", 1)[0])
            counts[name] = counts.get(name, 0) + int(line.rsplit("'", 1)[1])
    if not counts:
        print("toggle saif: FAIL, no toggle counts of %s" % arguments.scope)
        return 1

    # Each cell pin takes its net's count
    netlist = Netlist(arguments.netlist)
    pins = 0
    missing = 0
    instances = []
    for name in sorted(netlist.instances):
        master, connections = netlist.instances[name]
        entries = []
        for pin in sorted(connections):
            net = connections[pin]
            if net not in counts:
                if not net.startswith("1'b"):
                    missing += 1
                continue
            entries.append((pin, counts[net]))
            pins += 1
        if entries:
            instances.append((name, entries))

    # Duty is not counted, so every signal is taken as high half the time
    half = duration // 2
    low = duration - half
    levels = arguments.scope.split(".")
    with open(arguments.output, "w") as target:
        target.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        target.write("(PROGRAM_NAME \"toggle_saif\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        target.write("(DURATION %d)\n" % duration)
        for level in levels:
            target.write("(INSTANCE %s\n" % level)
        target.write(" (NET\n")
        for net in sorted(counts):
            target.write("  (%s (T0 %d) (T1 %d) (TX 0) (TC %d))\n" % (escaped(net), low, half, counts[net]))
        target.write(" )\n")
        for name, entries in instances:
            target.write(" (INSTANCE %s\n  (NET\n" % name)
            for pin, count in entries:
                target.write("   (%s (T0 %d) (T1 %d) (TX 0) (TC %d))\n" % (escaped(pin), low, half, count))
            target.write("  )\n )\n")
        target.write(")" * len(levels) + "\n)\n")

    print("toggle saif: %d nets, %d pins of %d instances over %.1f ns from %.1f ns, %d pins without a count" % (
        len(counts), pins, len(instances), duration / 1000.0, times["open"] / 1000.0, missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
