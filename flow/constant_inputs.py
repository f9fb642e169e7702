import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|[(){}\[\]:,.;=]|\S")
GENERATED = re.compile(r"^_\d+_$")


def fail(message):
    sys.exit(f"constant_inputs: {message}")


def read_liberty(paths):
    """Pin directions and area by cell."""
    directions, areas = defaultdict(dict), {}
    for path in paths:
        cell, pin, depth = None, None, 0
        with open(path) as handle:
            for line in handle:
                group = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", line)
                if group and group[1] == "cell" and depth == 1:
                    cell = group[2]
                elif group and depth == 2 and cell:
                    pin = group[2]
                elif cell and depth == 3 and pin:
                    direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if direction:
                        directions[cell][pin] = direction[1]
                elif cell and depth == 2:
                    area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                    if area:
                        areas[cell] = float(area[1])
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
    if not directions:
        fail("no cell found in the Liberty files")
    return directions, areas


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = set()
        self.parent = {}
        self.instances = []
        self.read_module()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"expected a number, found {token!r} at token {self.position}")
        return int(token)

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def read_module(self):
        self.take("module")
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                span = self.read_range() or (0, 0)
                name = self.take()
                self.ranges[name] = span
                if keyword != "wire":
                    self.ports.add(name)
                self.take(";")
            elif keyword == "assign":
                self.take()
                left = self.read_expression()
                self.take("=")
                right = self.read_expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                self.read_instance()
        self.take("endmodule")
        if self.peek() is not None:
            fail("more than one module: the netlist must be flat")

    def read_instance(self):
        master = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.read_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, name.lstrip("\\"), pins))

    def read_expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.read_expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.read_expression()
            self.take("}")
            return bits
        if re.fullmatch(r"\d+'[bB][01]+", token):
            self.take()
            width, digits = token.split("'")
            return [("1'b", int(digit)) for digit in digits[1:].rjust(int(width), "0")]
        name = self.take()
        if name not in self.ranges:
            fail(f"undeclared net {name} at token {self.position}")
        high, low = self.read_range() or self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a constant stays the root of its set
            if a[0] == "1'b":
                a, b = b, a
            self.parent[a] = b


def place_of(netlist, name, outputs):
    if not GENERATED.match(name):
        return re.sub(r"\[\d+\]", "[*]", name)
    for net, _ in outputs:
        if net in netlist.ports:
            return f"port {net}"
    for net, _ in outputs:
        if not GENERATED.match(net):
            return net.lstrip("\\").split(".")[0]
    return "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ties", nargs=4, required=True, metavar=("HIGH_CELL", "HIGH_PIN", "LOW_CELL", "LOW_PIN"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions, areas = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    high_cell, high_pin, low_cell, low_pin = args.ties

    # nets of each tie cell, through assigns
    level = {("1'b", 0): "low", ("1'b", 1): "high"}
    ties = Counter()
    for master, name, pins in netlist.instances:
        for cell, pin, value in ((high_cell, high_pin, "high"), (low_cell, low_pin, "low")):
            if master == cell:
                ties[value] += 1
                for bit in pins.get(pin, []):
                    level[netlist.find(bit)] = value

    inputs = Counter()
    classes = Counter()
    any_constant, only_constant, area = 0, 0, 0.0
    for master, name, pins in netlist.instances:
        if master in (high_cell, low_cell):
            continue
        if master not in directions:
            fail(f"{master} ({name}) is in no Liberty file")
        connected, constant = 0, 0
        for pin, bits in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction != "input":
                continue
            for bit in bits:
                connected += 1
                value = level.get(netlist.find(bit))
                if value:
                    constant += 1
                    inputs[value] += 1
                    outputs = [b for p, bs in pins.items() if directions[master][p] == "output" for b in bs]
                    classes[master, pin, value, place_of(netlist, name, outputs)] += 1
        if constant:
            any_constant += 1
            area += areas.get(master, 0.0)
        if constant and constant == connected:
            only_constant += 1

    with open(args.output, "w") as out:
        out.write(f"{'tie cells':36s} {ties['high'] + ties['low']:8d}\n")
        out.write(f"{'cell inputs tied low':36s} {inputs['low']:8d}\n")
        out.write(f"{'cell inputs tied high':36s} {inputs['high']:8d}\n")
        out.write(f"{'cells with a constant input':36s} {any_constant:8d}\n")
        out.write(f"{'area of those cells, um2':36s} {area:8.1f}\n")
        out.write(f"{'cells with only constant inputs':36s} {only_constant:8d}\n")
        out.write("\n")
        out.write(f"{'cell':24s} {'pin':8s} {'tie':5s} {'inputs':>7s}  where\n")
        for (master, pin, value, place), count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
            out.write(f"{master:24s} {pin:8s} {value:5s} {count:7d}  {place}\n")


main()
