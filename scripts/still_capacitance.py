# Capacitance of still nets between the rails

import argparse
import gzip
import math
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
SAIF_NET = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG)\s+\d+\))+)\)$")
SAIF_FIELD = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")
SAIF_SIMPLE = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)$")
UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read each net's ground and coupling capacitance, its driver and its loads
def read_spef(path):
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                unit = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
            elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*D_NET":
                name = plain(names.get(words[1], words[1]))
                net = {"ground": 0.0, "coupling": 0.0, "total": float(words[2]) * unit, "driver": None, "loads": []}
                nets[name] = net
                section = None
            elif keyword == "*END":
                net = None
                section = None
            elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                continue
            elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                master = words[words.index("*D") + 1] if "*D" in words else None
                # A port drives the net when it is the block's input
                if words[2] == "B" or words[2] == ("I" if keyword == "*P" else "O"):
                    net["driver"] = (keyword, master, words[1].rsplit(":", 1)[-1])
                else:
                    net["loads"].append((keyword, master, words[1].rsplit(":", 1)[-1]))
            elif section == "*CAP" and len(words) == 3 and re.fullmatch(NUMBER, words[2]):
                net["ground"] += float(words[2]) * unit
            elif section == "*CAP" and len(words) == 4 and re.fullmatch(NUMBER, words[3]):
                net["coupling"] += float(words[3]) * unit
            elif section in ("*RES", "*INDUC") and len(words) == 4:
                continue
            elif keyword.startswith("*") and section is None and net is None:
                continue
            else:
                raise Failure("%s line %d not parsed: %s" % (path, number, line.strip()[:80]))
    return nets


# Read the toggle count of each net of one scope, and the duration
def read_saif(path, scope):
    levels = scope.split("/")
    stack = []
    nets = {}
    duration = None
    scale = 1.0
    in_scope_nets = False
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            net = SAIF_NET.match(text)
            if net:
                if in_scope_nets:
                    fields = dict((key, int(value)) for key, value in SAIF_FIELD.findall(net.group(2)))
                    nets[plain(net.group(1))] = fields
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append("NET")
                in_scope_nets = stack[1:-1] == levels
            elif text == "(SAIFILE":
                stack.append("SAIFILE")
            elif text.startswith("(DURATION "):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE "):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)$", text)
                if not match:
                    raise Failure("%s line %d not parsed: %s" % (path, number, text[:80]))
                scale = int(match.group(1)) * UNITS[match.group(2)]
            elif SAIF_SIMPLE.match(text):
                continue
            elif re.fullmatch(r"\)+", text):
                for _ in text:
                    if not stack:
                        raise Failure("%s line %d closes more than it opened" % (path, number))
                    stack.pop()
                in_scope_nets = False
            else:
                raise Failure("%s line %d not parsed: %s" % (path, number, text[:80]))
    if duration is None:
        raise Failure("%s gives no DURATION" % path)
    return nets, duration * scale


# Read each cell's input capacitances and each output's drive resistance, the
# slope of its slowest delay arc between the two largest loads at the smallest
# input slew, over ln 2 for the 50% points
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        table = None
        index = None
        values = None
        time_scale = 1.0
        capacitance_scale = 1.0
        with opened(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.strip()
            match = re.match(r"time_unit\s*:\s*\"?1(fs|ps|ns|us)\"?", words)
            if match:
                time_scale = UNITS[match.group(1)]
                continue
            match = re.match(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf|nf)\s*\)", words, re.I)
            if match:
                capacitance_scale = CAPACITANCE_UNITS[match.group(1).upper()]
                continue
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": {}, "resistance": {}})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"capacitance\s*:\s*(%s)" % NUMBER, words)
            if match and pin is not None:
                cell["inputs"][pin] = float(match.group(1)) * capacitance_scale
                continue
            match = re.match(r"direction\s*:\s*(\w+)", words)
            if match and pin is not None and match.group(1) == "output":
                cell["resistance"].setdefault(pin, None)
                continue
            match = re.match(r"(cell_rise|cell_fall)\s*\(", words)
            if match:
                table = match.group(1)
                index = None
                values = None
                continue
            if table is None:
                continue
            match = re.match(r"index_2\s*\(\s*\"([^\"]*)\"", words)
            if match:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.match(r"values\s*\(\s*\"([^\"]*)\"", words)
            if match:
                values = [float(value) for value in match.group(1).split(",")]
                if index and len(values) == len(index) and len(index) >= 2:
                    slope = (values[-1] - values[-2]) / (index[-1] - index[-2]) * time_scale / capacitance_scale
                    resistance = slope / math.log(2)
                    known = cell["resistance"].get(pin)
                    cell["resistance"][pin] = resistance if known is None else max(known, resistance)
                table = None
    for cell in cells.values():
        for pin in cell["resistance"]:
            cell["inputs"].pop(pin, None)
    return cells


# Share of a ramp of the rails over the window that a capacitance behind a
# resistance follows
def following(tau, window):
    if tau <= 0:
        return 1.0
    return 1.0 - tau / window * (1.0 - math.exp(-window / tau))


def main():
    parser = argparse.ArgumentParser(description="Count the capacitance of still nets between the rails")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the layout")
    parser.add_argument("--saif", required=True, help="activity of the window")
    parser.add_argument("--scope", default="TOP/focsani_tb/dut", help="SAIF instance path of the design")
    parser.add_argument("--window", help="file with the window's start and end in ns, checked against the SAIF")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the corner, for drive and pin capacitance")
    parser.add_argument("--period-ps", type=float, default=904.0)
    parser.add_argument("--edge-window-ps", type=float, default=100.0)
    parser.add_argument("--supply-share", type=float, default=0.5,
                        help="part of a net's ground capacitance that faces the rail opposite its level")
    parser.add_argument("--pin-share", type=float, default=0.5,
                        help="part of a load pin's capacitance over the conducting device's channel")
    parser.add_argument("--required-pf", type=float, default=139.0)
    parser.add_argument("--decap-density", type=float, default=15.0, help="fF/um2 of the kit's decap cells")
    parser.add_argument("--tolerance-pct", type=float, default=1.0,
                        help="largest share of the SAIF's nets missing from the SPEF")
    arguments = parser.parse_args()

    try:
        # Read inputs
        print("still capacitance: reading %s" % arguments.spef, flush=True)
        nets = read_spef(arguments.spef)
        if not nets:
            raise Failure("no nets in %s" % arguments.spef)
        print("still capacitance: reading %s" % arguments.saif, flush=True)
        activity, duration = read_saif(arguments.saif, arguments.scope)
        if not activity or duration <= 0:
            raise Failure("no nets or no duration under %s in %s" % (arguments.scope, arguments.saif))
        if arguments.window:
            words = open(arguments.window).read().split()
            if len(words) != 2:
                raise Failure("%s is not a start and an end" % arguments.window)
            window = (float(words[1]) - float(words[0])) * 1000.0
            if abs(window - duration) > 0.01 * duration:
                raise Failure("SAIF duration %.0f ps against the window's %.0f ps" % (duration, window))
        cells = {}
        if arguments.liberty:
            print("still capacitance: reading %d Liberty files" % len(arguments.liberty), flush=True)
            cells = read_liberty(arguments.liberty)
            if not cells:
                raise Failure("no cells in the Liberty files")

        # Match the activity to the parasitics
        missing = [name for name in activity if name not in nets]
        missing_pct = 100.0 * len(missing) / len(activity)
        print("still capacitance: %d nets in the SPEF, %d in the SAIF, %d of them missing from the SPEF (%.2f%%, at most %.2f%%)"
              % (len(nets), len(activity), len(missing), missing_pct, arguments.tolerance_pct))
        if missing_pct > arguments.tolerance_pct:
            raise Failure("%d SAIF nets missing from the SPEF, such as %s" % (len(missing), ", ".join(missing[:3])))
        duty_known = any(abs(fields.get("T0", 0) - fields.get("T1", 0)) > 1 for fields in activity.values())
        cycles = duration / arguments.period_ps
        print("still capacitance: window %.1f ns, %.0f cycles of %.0f ps; levels %s" % (
            duration / 1000.0, cycles, arguments.period_ps,
            "given by T0 and T1" if duty_known else "not given (T0 equals T1 on every net)"))

        # Sum each net's capacitance, weighted by the share of cycles without a toggle
        totals = dict.fromkeys(("wire", "ground", "coupling", "pins", "still_wire", "still_pins",
                                "weighted_ground", "weighted_coupling", "weighted_pins",
                                "counted_ground", "counted_pins", "uncounted"), 0.0)
        still_nets = 0
        no_activity = 0
        no_drive = {}
        for name, net in nets.items():
            pins = 0.0
            for kind, master, pin in net["loads"]:
                if kind == "*I" and cells:
                    inputs = cells[master]["inputs"] if master in cells else {}
                    bus = pin.split("[")[0]
                    if pin not in inputs and bus not in inputs:
                        raise Failure("no capacitance for %s pin %s in the Liberty files" % (master, pin))
                    pins += inputs.get(pin, inputs.get(bus))
            totals["wire"] += net["ground"] + net["coupling"]
            totals["ground"] += net["ground"]
            totals["coupling"] += net["coupling"]
            totals["pins"] += pins
            if abs(net["ground"] + net["coupling"] - net["total"]) > 1e-3 + 1e-3 * net["total"]:
                raise Failure("net %s: its capacitances add to %.4f fF, not its total %.4f fF"
                              % (name, net["ground"] + net["coupling"], net["total"]))
            if name not in activity:
                no_activity += 1
                continue
            toggles = activity[name].get("TC", 0)
            still = max(0.0, 1.0 - toggles / cycles)
            if toggles == 0:
                still_nets += 1
                totals["still_wire"] += net["ground"] + net["coupling"]
                totals["still_pins"] += pins
            totals["weighted_ground"] += still * net["ground"]
            totals["weighted_coupling"] += still * net["coupling"]
            totals["weighted_pins"] += still * pins

            # Drive resistance in series: a port's driver is outside, a tie
            # cell has no arc and the SRAM's delay does not grow with load, so
            # none of these is counted
            driver = net["driver"]
            resistance = None
            if driver and driver[0] == "*I" and cells:
                cell = cells.get(driver[1])
                if cell:
                    resistance = cell["resistance"].get(driver[2], cell["resistance"].get(driver[2].split("[")[0]))
                if resistance is not None and resistance <= 0:
                    resistance = None
            elif driver and driver[0] == "*I" and not cells:
                raise Failure("no Liberty files, so no drive resistance")
            if resistance is None:
                key = driver[1] if driver and driver[0] == "*I" else "port or none"
                no_drive[key] = no_drive.get(key, 0) + 1
                totals["uncounted"] += still * (net["ground"] + pins)
                continue
            tau = resistance * (net["total"] + pins)
            share = following(tau, arguments.edge_window_ps)
            totals["counted_ground"] += still * net["ground"] * arguments.supply_share * share
            totals["counted_pins"] += still * pins * arguments.pin_share * share
    except (Failure, OSError, ValueError, KeyError) as error:
        print("still capacitance: FAIL, %s" % error)
        return 1

    # Report in pF
    def pf(value):
        return value / 1000.0

    weighted = totals["weighted_ground"] + totals["weighted_coupling"] + totals["weighted_pins"]
    counted = totals["counted_ground"] + totals["counted_pins"]
    explicit = max(0.0, arguments.required_pf - pf(counted))
    print("nets read                      %d (%d without activity, not counted)" % (len(nets), no_activity))
    print("wire capacitance               %.2f pF (ground %.2f, coupling %.2f); load pins %.2f pF"
          % (pf(totals["wire"]), pf(totals["ground"]), pf(totals["coupling"]), pf(totals["pins"])))
    print("nets still for the window      %d, wire %.2f pF, load pins %.2f pF"
          % (still_nets, pf(totals["still_wire"]), pf(totals["still_pins"])))
    print("weighted by still share        %.2f pF (ground %.2f, coupling %.2f, load pins %.2f)"
          % (pf(weighted), pf(totals["weighted_ground"]), pf(totals["weighted_coupling"]), pf(totals["weighted_pins"])))
    print("nets without a drive arc       %s, %.2f pF weighted, not counted"
          % (", ".join("%s %d" % item for item in sorted(no_drive.items())), pf(totals["uncounted"])))
    print("counted share                  %.1f%% of the weighted capacitance (supply share %.2f, pin share %.2f, coupling 0)"
          % (100.0 * counted / weighted if weighted else 0.0, arguments.supply_share, arguments.pin_share))
    print("counted capacitance            %.2f pF (ground %.2f, load pins %.2f)"
          % (pf(counted), pf(totals["counted_ground"]), pf(totals["counted_pins"])))
    print("explicit decap                 %.2f pF of %.1f pF, %.0f um2 at %.1f fF/um2"
          % (explicit, arguments.required_pf, explicit * 1000.0 / arguments.decap_density, arguments.decap_density))
    print("still capacitance: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
