# Kit cell models from Liberty

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    # Some kit files end a simple attribute at the line without a semicolon
    return re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Parse the whole file into nested groups, keeping simple attributes only
def parse(text):
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in (";", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
            continue
        if following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


# Liberty boolean expression to SystemVerilog
class Expression:
    OPERAND = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")

    def __init__(self, text):
        self.tokens = [match.group(1) for match in self.OPERAND.finditer(text)]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.sum()
        if self.peek() is not None:
            raise ValueError("unexpected %s" % self.peek())
        return result

    def sum(self):
        terms = [self.xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def xor(self):
        terms = [self.product()]
        while self.peek() == "^":
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product(self):
        factors = [self.factor()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.factor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def factor(self):
        token = self.take()
        if token == "!":
            result = "~" + self.factor()
        elif token == "(":
            result = self.sum()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError("unexpected %s" % token)
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def expression(text):
    return Expression(text).parse()


def preset_value(code):
    return {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}.get(code, "1'bx")


# Integrated clock gate: the enable is held by a latch that is open while the clock is low
def clock_gate_model(name, pins):
    roles = {}
    for pin in pins:
        for role in ("clock", "enable", "test", "out"):
            if pin.attributes.get("clock_gate_%s_pin" % role) == "true":
                roles[role] = pin.arguments[0]
    clock = roles["clock"]
    enable = roles["enable"]
    output = roles["out"]
    gate = enable if "test" not in roles else "%s | %s" % (enable, roles["test"])
    ports = [clock, enable] + ([roles["test"]] if "test" in roles else [])
    lines = ["module %s (" % name]
    lines += ["  input  logic %s," % port for port in ports]
    lines += ["  output logic %s" % output, ");", "", "  logic enable_latch;", ""]
    lines += ["  always_latch begin", "    if (!%s)" % clock, "      enable_latch = %s;" % gate, "  end", ""]
    lines += ["  assign %s = %s & enable_latch;" % (output, clock), "", "endmodule", ""]
    return lines


def sequential_lines(cell):
    lines = []
    for flop in cell.children("ff"):
        state, inverse = flop.arguments
        attributes = flop.attributes
        lines += ["  logic %s;" % state, "  logic %s;" % inverse]
        lines.append("  wire clocked = %s;" % expression(attributes["clocked_on"]))
        events = ["posedge clocked"]
        clear = preset = None
        if "clear" in attributes:
            lines.append("  wire clear = %s;" % expression(attributes["clear"]))
            events.append("posedge clear")
            clear = "clear"
        if "preset" in attributes:
            lines.append("  wire preset = %s;" % expression(attributes["preset"]))
            events.append("posedge preset")
            preset = "preset"
        body = []
        if clear and preset:
            both_state = preset_value(attributes.get("clear_preset_var1", "X"))
            both_inverse = preset_value(attributes.get("clear_preset_var2", "X"))
            body += ["    if (clear && preset) begin",
                     "      %s <= %s;" % (state, both_state or "1'bx"),
                     "      %s <= %s;" % (inverse, both_inverse or "1'bx"),
                     "    end else if (clear) begin"]
        elif clear:
            body.append("    if (clear) begin")
        elif preset:
            body.append("    if (preset) begin")
        if clear:
            body += ["      %s <= 1'b0;" % state, "      %s <= 1'b1;" % inverse]
            if preset:
                body.append("    end else if (preset) begin")
        if preset:
            body += ["      %s <= 1'b1;" % state, "      %s <= 1'b0;" % inverse]
        next_state = expression(attributes["next_state"])
        if clear or preset:
            body += ["    end else begin",
                     "      %s <= %s;" % (state, next_state),
                     "      %s <= ~(%s);" % (inverse, next_state),
                     "    end"]
        else:
            body += ["    %s <= %s;" % (state, next_state), "    %s <= ~(%s);" % (inverse, next_state)]
        lines += ["", "  always @(%s) begin" % " or ".join(events)] + body + ["  end", ""]
    for latch in cell.children("latch"):
        state, inverse = latch.arguments
        attributes = latch.attributes
        lines += ["  logic %s;" % state, "  logic %s;" % inverse, ""]
        lines += ["  always_latch begin",
                  "    if (%s) begin" % expression(attributes["enable"]),
                  "      %s = %s;" % (state, expression(attributes["data_in"])),
                  "      %s = ~(%s);" % (inverse, expression(attributes["data_in"])),
                  "    end",
                  "  end", ""]
    return lines


def cell_model(cell):
    name = cell.arguments[0]
    signal_pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") in ("input", "output")]
    if cell.attributes.get("clock_gating_integrated_cell"):
        return clock_gate_model(name, signal_pins)
    inputs = [pin.arguments[0] for pin in signal_pins if pin.attributes["direction"] == "input"]
    outputs = [pin for pin in signal_pins if pin.attributes["direction"] == "output"]
    ports = ["  input  logic %s" % port for port in inputs]
    ports += ["  output logic %s" % pin.arguments[0] for pin in outputs]
    lines = ["module %s (" % name, ",\n".join(ports), ");", ""]
    if not ports:
        lines = ["module %s;" % name, ""]
    lines += sequential_lines(cell)
    for pin in outputs:
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError("%s/%s has no function" % (name, pin.arguments[0]))
        lines.append("  assign %s = %s;" % (pin.arguments[0], expression(function)))
    lines += ["", "endmodule", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the kit's cells from Liberty")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cell to leave out (macros)")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    models = {}
    for path in arguments.liberty:
        library = parse(read_text(path))
        count = 0
        for group in library.groups:
            for cell in group.children("cell"):
                name = cell.arguments[0]
                if name in arguments.skip or name in models:
                    continue
                models[name] = cell_model(cell)
                count += 1
        print("cell models: %d cells from %s" % (count, path.split("/")[-1]))

    with open(arguments.output, "w") as handle:
        handle.write("// Kit cell models, generated by scripts/cell_models.py from the kit's Liberty files\n\n")
        for name in sorted(models):
            handle.write("\n".join(models[name]) + "\n")
    print("cell models: %d cells written to %s" % (len(models), arguments.output))


if __name__ == "__main__":
    sys.exit(main())
