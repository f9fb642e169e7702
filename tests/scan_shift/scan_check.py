#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
PCLK_CHAINS = {15}
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
FLOP = re.compile(r"^S?DF\w*_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", str((value >> i) & 1)) for i in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in reversed(range(max(value.bit_length(), 1)))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.nets = set()
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    raise NetlistError(f"module {module.name}: ANSI port lists are not supported")
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (right + [("const", "0")] * len(left))[:len(left)] if len(right) < len(left) \
                        else right[-len(left):]
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            module.nets.add(name)
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[1] == "=":
                raise NetlistError(f"module {module.name}: declaration assignments are not supported")
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"module {module.name}: bad declaration near {name}")

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name}: positional connections are not supported")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)
            if depth == 0:
                return

    def expression(self, module):
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind != "name":
            raise NetlistError(f"unexpected {word!r} in an expression")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
        else:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def read_netlist(path, top):
    with open(path, encoding="utf-8", errors="replace") as handle:
        modules = Parser(tokenize(handle.read())).modules()
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    return modules[top], set(modules) - {top}


def cell_pins(paths):
    """Pin directions of every cell model, from non-ANSI and ANSI headers."""
    pins = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|,\s*(?:input|output|inout)\b)",
                                           match.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|logic|reg)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    directions[name] = declaration.group(1)
            pins[match.group(1)] = directions
    return pins


def normalize(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    clocks = {}
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise NetlistError(f"{path} is empty")
    header = lines[0].split("\t")
    if [column.strip().lower() for column in header[:4]] != ["chain", "position", "instance", "clock"]:
        raise NetlistError(f"{path}: header is {lines[0]!r}, expected chain, position, instance, clock")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise NetlistError(f"{path}:{number}: expected 4 tab-separated fields, found {len(fields)}")
        try:
            chain, position = int(fields[0]), int(fields[1])
        except ValueError:
            raise NetlistError(f"{path}:{number}: chain and position must be integers") from None
        instance, clock = normalize(fields[2]), fields[3].strip()
        if not 0 <= chain < CHAINS:
            raise NetlistError(f"{path}:{number}: chain {chain} out of range")
        if clock not in ("clk", "pclk"):
            raise NetlistError(f"{path}:{number}: clock {clock!r} is neither clk nor pclk")
        if clocks.setdefault(chain, clock) != clock:
            raise NetlistError(f"{path}:{number}: chain {chain} mixes clk and pclk")
        entries = chains.setdefault(chain, {})
        if position in entries:
            raise NetlistError(f"{path}:{number}: chain {chain} position {position} given twice")
        entries[position] = instance
    ordered = {}
    errors = []
    for chain in range(CHAINS):
        entries = chains.get(chain, {})
        if not entries:
            errors.append(f"chain {chain}: no flops in the chain file")
            continue
        if sorted(entries) != list(range(len(entries))):
            errors.append(f"chain {chain}: positions are not 0 to {len(entries) - 1}")
            continue
        expected = "pclk" if chain in PCLK_CHAINS else "clk"
        if clocks[chain] != expected:
            errors.append(f"chain {chain}: clock {clocks[chain]} in the chain file, expected {expected}")
        ordered[chain] = [entries[position] for position in range(len(entries))]
    seen = {}
    for chain, names in ordered.items():
        for name in names:
            if name in seen:
                errors.append(f"{name} is in chain {seen[name]} and chain {chain}")
            seen[name] = chain
    return ordered, clocks, errors


class Design:
    def __init__(self, module, pins):
        self.module = module
        self.parent = {}
        self.drivers = {}
        self.instances = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        for cell, name, connections in module.instances:
            self.instances[name] = (cell, connections)
            directions = pins.get(cell)
            if directions is None:
                continue
            for pin, bits in connections.items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers.setdefault(self.find(bit), []).append((name, pin, index))
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drivers.setdefault(self.find(bit), []).append((None, port, bit[1]))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # constants stay representatives so that a tied net is recognized
        if a[0] == "const":
            a, b = b, a
        self.parent[a] = b

    def port_bits(self, port):
        if port not in self.module.ranges:
            return [(port, None)]
        msb, lsb = self.module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [(port, index) for index in range(msb, lsb + step, step)]

    def pin(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def source(self, bit, follow_gates=False):
        """Follows a net back through buffers and inverters to its source."""
        inversions = 0
        for _ in range(10000):
            if bit is None:
                return ("undriven", None), inversions
            root = self.find(bit)
            if root[0] == "const":
                return ("const", root[1]), inversions
            drivers = self.drivers.get(root, [])
            if not drivers:
                return ("undriven", bit), inversions
            if len(drivers) > 1:
                return ("multiple", drivers), inversions
            instance, pin, _ = drivers[0]
            if instance is None:
                return ("port", (pin, drivers[0][2])), inversions
            cell = self.instances[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                bit = self.pin(instance, "A")
                if bit is None:
                    return ("cell", (instance, cell, pin)), inversions
                continue
            if follow_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                bit = self.pin(instance, "CLK")
                continue
            return ("cell", (instance, cell, pin)), inversions
        return ("loop", bit), inversions


def describe(source):
    kind, detail = source
    if kind == "const":
        return f"constant {detail}"
    if kind == "port":
        port, index = detail
        return port if index is None else f"{port}[{index}]"
    if kind == "cell":
        return f"{detail[2]} of {detail[0]} ({detail[1]})"
    if kind == "multiple":
        return "a net with several drivers"
    if kind == "undriven":
        return "an undriven net"
    return "a loop"


def trace_chain(design, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], or an error."""
    flops = []
    inversions = 0
    seen = set()
    source, inverted = design.source(("scan_out", chain))
    while True:
        inversions += inverted
        kind, detail = source
        if kind == "port" and detail == ("scan_in", chain):
            flops.reverse()
            return flops, inversions, None
        if kind == "cell" and SCAN_FLOP.match(detail[1]) and detail[2] == "QN":
            instance = detail[0]
            if instance in seen:
                return flops, inversions, f"loop at {instance}"
            seen.add(instance)
            flops.append(instance)
            scan_input = design.pin(instance, "SI")
            if scan_input is None:
                return flops, inversions, f"SI of {instance} is not connected"
            source, inverted = design.source(scan_input)
            continue
        where = f"SI of {flops[-1]}" if flops else f"scan_out[{chain}]"
        return flops, inversions, f"{where} is driven by {describe(source)}"


def structure(args):
    module, others = read_netlist(args.netlist, "lfr")
    pins = cell_pins(args.models)
    errors = []
    if others:
        errors.append(f"the netlist is not flat: modules {', '.join(sorted(others))} besides lfr")
    for port, direction, width in (("scan_in", "input", 16), ("scan_out", "output", 16), ("scan_en", "input", 1),
                                   ("clk", "input", 1), ("pclk", "input", 1)):
        if module.ports.get(port) != direction:
            errors.append(f"port {port} is missing or not an {direction}")
        elif width > 1 and module.ranges.get(port) not in ((width - 1, 0),):
            errors.append(f"port {port} is not [{width - 1}:0]")
    missing = sorted({cell for cell, _, _ in module.instances if cell not in pins})
    if missing:
        errors.append(f"no model for cells: {', '.join(missing[:20])}")
    for error in errors:
        print(f"netlist: {error}")
    if errors:
        return 1

    # Verilog gives instances and nets one name space, so simulators reject a
    # clash. The copy for simulation renames the instances, and the clash still fails.
    clashes = {name for _, name, _ in module.instances if name in module.nets}
    with open(args.netlist, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if clashes:
        def rename(match):
            name = match.group(2).rstrip()
            if name.lstrip("\\") not in clashes:
                return match.group(0)
            return match.group(1) + name + "_instance" + match.group(2)[len(name):]
        text = re.sub(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(?=\s*\()", rename, text,
                      flags=re.MULTILINE)
    with open(args.simulation, "w", encoding="utf-8") as handle:
        handle.write(text)

    chains, clocks, errors = read_chains(args.chains)
    if not errors:
        with open(args.lengths, "w", encoding="utf-8") as handle:
            for chain in range(CHAINS):
                handle.write(f"{chain}\t{clocks[chain]}\t{len(chains[chain])}\n")
    if clashes:
        errors.append(f"{len(clashes)} instance names are also net names, which Verilog does not allow"
                      f" ({', '.join(sorted(clashes)[:3])}{', ...' if len(clashes) > 3 else ''})")

    design = Design(module, pins)
    lengths = {}
    stitched = set()
    for chain in range(CHAINS):
        flops, inversions, error = trace_chain(design, chain)
        stitched.update(flops)
        if error:
            errors.append(f"chain {chain}: broken after {len(flops)} flops from scan_out, {error}")
            continue
        lengths[chain] = len(flops)
        if not flops:
            errors.append(f"chain {chain}: scan_in is wired straight to scan_out, length 0")
        if inversions:
            errors.append(f"chain {chain}: {inversions} inverters on the scan path")
        expected = chains.get(chain)
        if expected is not None:
            if len(expected) != len(flops):
                errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(expected)} in the chain file")
            else:
                for position, (found, listed) in enumerate(zip(flops, expected)):
                    if normalize(found) != listed:
                        errors.append(f"chain {chain}: position {position} is {normalize(found)} in the netlist,"
                                      f" {listed} in the chain file")
                        break
        clock = clocks.get(chain)
        for flop in flops:
            problem = None
            root, inverted = design.source(design.pin(flop, "CLK"), follow_gates=True)
            if root[0] != "port" or root[1][0] not in ("clk", "pclk"):
                problem = f"clock comes from {describe(root)}"
            elif clock is not None and root[1][0] != clock:
                problem = f"clocked by {root[1][0]}, chain file says {clock}"
            elif inverted % 2:
                problem = "clock is inverted"
            if problem is None:
                enable, inverted = design.source(design.pin(flop, "SE"))
                if enable != ("port", ("scan_en", None)) or inverted % 2:
                    problem = f"SE comes from {describe(enable)}" + (", inverted" if inverted % 2 else "")
            if problem:
                errors.append(f"chain {chain}: {flop}: {problem}")
                break

    flops = [name for cell, name, _ in module.instances if FLOP.match(cell)]
    left_out = [name for name in flops if name not in stitched]
    if left_out:
        errors.append(f"flops on no chain: {len(left_out)} ({', '.join(normalize(name) for name in left_out[:3])}"
                      f"{', ...' if len(left_out) > 3 else ''})")

    for chain in range(CHAINS):
        if chain in lengths:
            print(f"chain {chain:2d}: {clocks.get(chain, '?'):4s} {lengths[chain]:5d} flops")
    print(f"netlist: {len(module.instances)} cells, {len(flops)} flops, {sum(lengths.values())} on chains")
    for error in errors[:40]:
        print(f"structure: {error}")
    if len(errors) > 40:
        print(f"structure: {len(errors) - 40} more errors")
    return 1 if errors else 0


def compare(args):
    lengths = {}
    with open(args.lengths, encoding="utf-8") as handle:
        for line in handle:
            chain, clock, length = line.split()
            lengths[int(chain)] = (clock, int(length))
    samples = {"clk": [], "pclk": []}
    with open(args.log, encoding="utf-8") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] in samples:
                samples[fields[0]].append((fields[2], fields[3]))
    errors = 0
    for chain in range(CHAINS):
        clock, length = lengths[chain]
        stream = samples[clock]
        needed = 2 * max(length for _, length in lengths.values()) + 1
        if len(stream) < needed:
            print(f"chain {chain:2d}: only {len(stream)} {clock} cycles logged, {needed} needed")
            errors += 1
            continue
        # the bit strings are scan_in[15:0] and scan_out[15:0], MSB first
        inputs = [sample[0][15 - chain] for sample in stream]
        outputs = [sample[1][15 - chain] for sample in stream]
        if any(bit not in "01" for bit in inputs):
            print(f"chain {chain:2d}: scan_in was not driven to 0 or 1")
            errors += 1
            continue
        flip = length % 2

        def mismatches(delay, invert):
            return [n for n in range(delay, len(outputs))
                    if outputs[n] not in "01" or (int(outputs[n]) ^ invert) != int(inputs[n - delay])]

        wrong = mismatches(length, flip)
        if not wrong:
            print(f"chain {chain:2d}: {clock:4s} {length:5d} flops, {len(outputs) - length} bits compared,"
                  f" {'inverted' if flip else 'true'}, match")
            continue
        errors += 1
        best = None
        for delay in range(0, min(len(outputs) // 2, 4 * length + 8)):
            for invert in (0, 1):
                if not mismatches(delay, invert):
                    best = (delay, invert)
                    break
            if best:
                break
        first = wrong[0]
        found = f", output matches the input delayed by {best[0]}{' inverted' if best[1] else ''}" if best else ""
        print(f"chain {chain:2d}: {clock:4s} {length:5d} flops, {len(wrong)} mismatches, first in cycle {first}"
              f" (scan_out {outputs[first]}){found}")
    return 1 if errors else 0


def connection_span(text, start, pin):
    """Character span of the expression on .pin( ) of the instance at start."""
    depth = None
    expression = None
    tokens = TOKEN.finditer(text, start)
    previous = []
    for match in tokens:
        kind, value = match.lastgroup, match.group()
        if kind in ("space", "comment"):
            continue
        if value == ";" and depth is None:
            break
        if depth is None:
            previous = (previous + [value])[-3:]
            if previous == [".", pin, "("]:
                depth, expression = 1, match.end()
            continue
        depth += {"(": 1, ")": -1}.get(value, 0)
        if depth == 0:
            return expression, match.start()
    raise NetlistError(f"no .{pin}( ) found on the instance at character {start}")


def find_instance(text, name):
    pattern = r"(?<=\s)\\?" + "".join(re.escape(c) if re.match(r"\w", c) else r"\\?" + re.escape(c) for c in name) \
        + r"\s*\("
    found = [match.start() for match in re.finditer(pattern, text)]
    if len(found) != 1:
        raise NetlistError(f"instance {name} found {len(found)} times in the netlist")
    return found[0]


def break_chain(args):
    if args.mode == "clash":
        module, _ = read_netlist(args.netlist, "lfr")
        name = next(name for cell, name, _ in module.instances if not FLOP.match(cell))
        with open(args.netlist, encoding="utf-8") as handle:
            text = handle.read()
        end = text.rindex("endmodule")
        escaped = "\\" + name + " " if re.search(r"\W", name) else name
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text[:end] + f"  wire {escaped};\n" + text[end:])
        print(f"net {name} declared next to the instance of that name")
        return 0
    chains, _, errors = read_chains(args.chains)
    if errors:
        raise NetlistError(errors[0])
    chain = next((chain for chain in range(CHAINS) if len(chains[chain]) >= 3), None)
    if chain is None:
        raise NetlistError("no chain has three flops")
    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    first, second = (connection_span(text, find_instance(text, chains[chain][position]), "SI") for position in (1, 2))
    if args.mode == "swap":
        edits = [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])]
        print(f"chain {chain}: SI of {chains[chain][1]} and {chains[chain][2]} swapped")
    else:
        edits = [(first, "1'b0")]
        print(f"chain {chain}: SI of {chains[chain][1]} tied to 0")
    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + " " + text[end:]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("structure")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("lengths")
    command.add_argument("simulation")
    command.add_argument("models", nargs="+")
    command = commands.add_parser("compare")
    command.add_argument("log")
    command.add_argument("lengths")
    command = commands.add_parser("break")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("output")
    command.add_argument("--mode", choices=("swap", "tie", "clash"), default="swap")
    args = parser.parse_args()
    run = {"structure": structure, "compare": compare, "break": break_chain}[args.command]
    try:
        return run(args)
    except (NetlistError, OSError) as error:
        print(f"{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
