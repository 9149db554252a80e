# Flat netlist reader

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text else text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name, connections = instance.groups()
                pins = {}
                for pin, net in CONNECTION.findall(connections):
                    if net.startswith("{"):
                        bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = bit
                    elif net:
                        pins[pin] = net_name(net)
                self.instances[net_name(name)] = (master, pins)

    def declare(self, match):
        kind, _, high, low, names = match.groups()
        if kind == "wire":
            return
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                self.ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = kind

    # Link each net to the pin that drives it, given the output pins of each master
    def link(self, output_pins):
        for name, (master, pins) in self.instances.items():
            outputs = output_pins(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        return self.drivers.get(net)
