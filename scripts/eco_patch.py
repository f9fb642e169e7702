#!/usr/bin/env python3
"""Functional patch from release 2.0's final netlist to a resynthesized, patched RTL.

Both netlists are cut at their flops, clock gates and SRAMs and simulated with the same
random values on every flop output, SRAM output and input port. A flop, clock gate, SRAM
or output port whose input differs is changed. Its fan-in cone is copied from the patched
netlist, down to the nets whose simulated values equal a net of the base (or its
complement, through an inverter). Sign-off's equivalence check proves the result.
"""
import argparse
import collections
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk"}


# Liberty: each cell's output functions and its pin directions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)bus_type\s*:\s*\"?(\w+)", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", bus.group(2))
                pins[bus.group(1) + "*"] = direction.group(1) if direction else "input"
            cells[name] = {"pins": pins, "functions": functions, "sequential": "ff (" in body
                           or "ff(" in body or "latch" in body or "clock_gating_integrated_cell" in body
                           or "memory" in body}
    return cells


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), function, "eval")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        text = Path(path).read_text()
        module = text[text.index("module"):]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", module, re.M):
            names = [match.group(5).lstrip("\\")]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f"{names[0]}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (self.inputs if match.group(1) == "input" else self.outputs).update(names)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", module, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = normal(pin.group(2))
            # fill, decap and tap cells have no signal pins
            if pins:
                self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            raise SystemExit(f"eco_patch: no Liberty cell {master}")
        if pin in cell["pins"]:
            return cell["pins"][pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        return cell["pins"].get(bus + "*", "input")

    def is_cut(self, master):
        cell = self.library.get(master)
        return master.startswith("fakeram") or (cell is not None and cell["sequential"])


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].replace(" ", "")
    return net


def constant(net):
    if re.fullmatch(r"1'[bh]0", net):
        return 0
    if re.fullmatch(r"1'[bh]1", net):
        return MASK
    return None


# bit-parallel simulation of the logic between the cuts
def simulate(netlist, sources, compiled):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        fixed = constant(net)
        if fixed is not None:
            return fixed
        if net in sources:
            values[net] = sources[net]
            return values[net]
        # SRAM outputs and other pins written as buses: random, by net name
        if net not in netlist.driver:
            values[net] = sources.setdefault(("net", net), random.Random(net).getrandbits(PATTERNS))
            return values[net]
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if netlist.is_cut(master):
            values[net] = sources[(name, pin)]
            return values[net]
        if master.startswith("TIEHI"):
            values[net] = MASK
            return MASK
        if master.startswith("TIELO"):
            values[net] = 0
            return 0
        function = compiled[(master, pin)]
        inputs = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                  if netlist.direction(master, input_pin) != "output"}
        values[net] = eval(function, {}, {"v": inputs}) & MASK
        return values[net]

    return value, values


def biased(generator):
    quarter = PATTERNS // 4
    eighth = PATTERNS // 8

    def words(count, bits):
        value = (1 << bits) - 1
        for _ in range(count):
            value &= generator.getrandbits(bits)
        return value

    half = generator.getrandbits(quarter)
    sparse = words(3, quarter)
    dense = ((1 << quarter) - 1) ^ words(3, quarter)
    rare = words(5, eighth)
    common = ((1 << eighth) - 1) ^ words(5, eighth)
    return half | sparse << quarter | dense << (2 * quarter) | rare << (3 * quarter) | common << (3 * quarter + eighth)


def endpoints(netlist):
    """input pins of the cut cells, by instance and pin, and output ports"""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        # SRAM pins are buses, which only sign-off's equivalence check compares
        if not netlist.is_cut(master) or master.startswith("fakeram"):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "output" or pin in CLOCK_PINS:
                continue
            if pin in ("SE", "SI"):
                continue
            points[(name, pin)] = net
    # the scan outputs are tied off before the chains are stitched
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


class Support:
    """the cuts and input ports that a net depends on, or None past a size limit"""

    LIMIT = 20000

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        seen = set()
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or constant(current) is not None:
                continue
            seen.add(current)
            if len(seen) > self.LIMIT:
                self.memo[net] = None
                return None
            if current not in netlist.driver:
                found.add(("port", current) if current in netlist.inputs else ("net", current))
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            if netlist.is_cut(master):
                found.add((name, pin))
                continue
            for input_pin, input_net in pins.items():
                if netlist.direction(master, input_pin) != "output":
                    stack.append(input_net)
        self.memo[net] = frozenset(found)
        return self.memo[net]


def verilog_cones(netlist, roots, inputs, module):
    """a module whose outputs are the given nets, cut where the simulation cuts"""
    wires = {}
    lines = []

    def source_name(key):
        if key not in inputs:
            inputs[key] = len(inputs)
        return f"in[{inputs[key]}]"

    def emit(net):
        if net in wires:
            return wires[net]
        fixed = constant(net)
        if fixed is not None:
            return "1'b1" if fixed else "1'b0"
        if net not in netlist.driver:
            wires[net] = source_name(("port", net) if net in netlist.inputs else ("net", net))
            return wires[net]
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if netlist.is_cut(master):
            wires[net] = source_name((name, pin))
            return wires[net]
        if master.startswith("TIEHI"):
            return "1'b1"
        if master.startswith("TIELO"):
            return "1'b0"
        operands = {input_pin: emit(input_net) for input_pin, input_net in pins.items()
                    if netlist.direction(master, input_pin) != "output"}
        function = netlist.library[master]["functions"][pin]
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: operands[match.group(1)], function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        wire = f"w{len(wires)}"
        wires[net] = wire
        lines.append(f"  wire {wire} = {expression};")
        return wire

    outputs = [emit(root) for root in roots]
    return lines, outputs


def prove(base, patched, matches, folder, compiled):
    """prove each base net equal to the patched net it stands for; return the matches that fail"""
    if not matches:
        return set()
    folder.mkdir(parents=True, exist_ok=True)
    inputs = {}
    gold_lines, gold_outputs = verilog_cones(patched, [net for net, _, _ in matches], inputs, "gold")
    gate_lines, gate_outputs = verilog_cones(base, [base_net for _, base_net, _ in matches], inputs, "gate")
    gate_outputs = [f"~{expression}" if kind == "inverse" else expression
                    for expression, (_, _, kind) in zip(gate_outputs, matches)]
    count = len(matches)
    width = max(1, len(inputs))
    text = []
    for module, lines, outputs in (("gold", gold_lines, gold_outputs), ("gate", gate_lines, gate_outputs)):
        text.append(f"module {module} (input [{width - 1}:0] in, output [{count - 1}:0] out);")
        text.extend(lines)
        for index, expression in enumerate(outputs):
            text.append(f"  assign out[{index}] = {expression};")
        text.append("endmodule")
    (folder / "cones.v").write_text("\n".join(text) + "\n")
    script = ("read_verilog cones.v; miter -equiv -make_outputs -flatten gold gate miter; hierarchy -top miter; "
              "sat -verify -prove trigger 0 -show-outputs miter")
    result = subprocess.run(["yosys", "-Q", "-p", script], cwd=folder, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (folder / "sat.log").write_text(log)
    if result.returncode == 0 and "no model found" in log:
        return set()
    values = {}
    for match in re.finditer(r"\\(gold|gate)_out\s+\d*\s*\S+\s+\S+\s+([01xz]+)", log):
        values[match.group(1)] = match.group(2)
    if len(values) != 2 or len(values["gold"]) != count:
        raise SystemExit(f"eco_patch: the proof did not end in a result that can be read, see {folder}/sat.log")
    failed = set()
    for index in range(count):
        position = count - 1 - index
        if values["gold"][position] != values["gate"][position]:
            failed.add(matches[index])
    if not failed:
        raise SystemExit(f"eco_patch: the proof failed on no single match, see {folder}/sat.log")
    return failed


def build_patch(args, patched, patched_value, by_value, ties, changed, rejected, base_support, patched_support):
    """the cones of the changed endpoints, from the patched netlist down to base nets of equal value"""
    new_cells = []
    matches = []
    new_nets = []
    mapped = {}

    def resolve(net):
        """a base net, or a new net with its driver copied from the patched netlist"""
        if net in mapped:
            return mapped[net]
        vector = patched_value(net)
        if vector in ties and (net, ties[vector], "tie") not in rejected:
            mapped[net] = {"net": ties[vector]}
            matches.append((net, ties[vector], "tie"))
            return mapped[net]
        for base_net in by_value.get(vector, []):
            if (net, base_net, "same") in rejected or base_support(base_net) != patched_support(net):
                continue
            mapped[net] = {"net": base_net}
            matches.append((net, base_net, "same"))
            return mapped[net]
        for base_net in by_value.get(vector ^ MASK, []):
            if (net, base_net, "inverse") in rejected or base_support(base_net) != patched_support(net):
                continue
            name = f"{args.prefix}inv_{len(new_cells)}"
            out = f"{args.prefix}net_{len(new_nets)}"
            new_nets.append(out)
            new_cells.append({"name": name, "master": "INVx1_ASAP7_75t_L", "copied_from": None,
                              "pins": {"A": {"net": base_net}, "Y": {"new": out}}})
            mapped[net] = {"new": out}
            matches.append((net, base_net, "inverse"))
            return mapped[net]
        if net not in patched.driver:
            raise SystemExit(f"eco_patch: net {net} of the patched netlist has no driver and no base match")
        cell, pin = patched.driver[net]
        master, pins = patched.cells[cell]
        if patched.is_cut(master):
            # a new flop's output
            mapped[net] = {"flop": cell, "pin": pin}
            return mapped[net]
        out = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(out)
        mapped[net] = {"new": out}
        entry = {"name": f"{args.prefix}cell_{len(new_cells)}", "master": master, "copied_from": cell,
                 "pins": {}}
        new_cells.append(entry)
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin:
                entry["pins"][input_pin] = {"new": out}
            elif patched.direction(master, input_pin) == "output":
                raise SystemExit(f"eco_patch: {master} {cell} has a second output in use")
            else:
                entry["pins"][input_pin] = resolve(input_net)
        return mapped[net]

    rewires = []
    new_flops = []
    for (name, pin), reason in changed:
        if name == "port":
            raise SystemExit(f"eco_patch: output port {pin} changes, which this ECO does not handle")
        master, pins = patched.cells[name]
        if reason == "new":
            if name in [flop["name"] for flop in new_flops]:
                continue
            connections = {}
            for flop_pin, net in sorted(pins.items()):
                if patched.direction(master, flop_pin) == "output":
                    connections[flop_pin] = {"own": net}
                elif flop_pin in CLOCK_PINS:
                    driver, driver_pin = patched.driver[net]
                    connections[flop_pin] = {"clock_of": driver, "pin": driver_pin}
                else:
                    connections[flop_pin] = resolve(net)
            new_flops.append({"name": name, "master": master, "pins": connections})
        else:
            rewires.append({"inst": name, "pin": pin, "to": resolve(pins[pin])})

    # a new flop's output that feeds changed logic is its own net
    for flop in new_flops:
        for pin, spec in flop["pins"].items():
            if "own" in spec:
                spec["new"] = f"{args.prefix}{flop['name']}_{pin}"
                del spec["own"]

    def flop_net(spec):
        if "flop" in spec:
            for flop in new_flops:
                if flop["name"] == spec["flop"]:
                    return {"new": flop["pins"][spec["pin"]]["new"]}
            raise SystemExit(f"eco_patch: flop {spec['flop']} feeds the patch but is not new")
        return spec

    for cell in new_cells:
        cell["pins"] = {pin: flop_net(spec) for pin, spec in cell["pins"].items()}
    for rewire in rewires:
        rewire["to"] = flop_net(rewire["to"])
    for flop in new_flops:
        flop["pins"] = {pin: flop_net(spec) for pin, spec in flop["pins"].items()}

    return {"new_cells": new_cells, "new_flops": new_flops, "rewires": rewires, "matches": matches}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 2.0's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL, synthesized")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)
    compiled = {}
    for netlist in (base, patched):
        for master, _ in netlist.cells.values():
            for pin, function in library[master]["functions"].items():
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = python_expression(function)

    # The same random values at every cut and input port of both netlists. A quarter of the
    # patterns has ones at 1/2, the others at 1/8, 7/8, 1/32 and 31/32, so that decodes of many
    # bits come true as often as their complements.
    generator = random.Random(args.seed)
    sources = {}

    def source(key):
        if key not in sources:
            sources[key] = biased(generator)
        return sources[key]

    base_sources = {}
    patched_sources = {}
    for netlist, table in ((base, base_sources), (patched, patched_sources)):
        for port in sorted(netlist.inputs):
            table[port] = source(("port", port))
        for name, (master, pins) in sorted(netlist.cells.items()):
            if netlist.is_cut(master):
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output":
                        table[(name, pin)] = source((name, pin))
    base_value, base_values = simulate(base, base_sources, compiled)
    patched_value, _ = simulate(patched, patched_sources, compiled)

    base_points = endpoints(base)
    patched_points = endpoints(patched)
    changed = []
    for key, net in sorted(patched_points.items()):
        if key[0] != "port" and key[0] not in base.cells:
            changed.append((key, "new"))
            continue
        if key not in base_points:
            raise SystemExit(f"eco_patch: {key[0]}/{key[1]} is not in the base netlist")
        if patched_value(net) != base_value(base_points[key]):
            changed.append((key, "differs"))

    # Base nets by simulated value. A net driven by its flop or by logic comes before a buffer's
    # copy of it, so the patch does not hang on hold or repair buffers.
    def rank(net):
        name, _ = base.driver.get(net, ("port", net))
        if name == "port" or base.is_cut(base.cells[name][0]):
            return 0
        return 2 if base.cells[name][0].startswith(("BUF", "HB")) else 1

    by_value = collections.defaultdict(list)
    for net in list(base.driver) + sorted(base.inputs):
        name, pin = base.driver.get(net, ("port", net))
        if name != "port" and base.cells[name][0].startswith(("ICG", "TIE")):
            continue
        vector = base_value(net)
        if vector in (0, MASK):
            continue
        by_value[vector].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (rank(net), net))
    ties = {}
    for name, (master, pins) in base.cells.items():
        if master.startswith("TIELO"):
            ties.setdefault(0, pins["L"])
        if master.startswith("TIEHI"):
            ties.setdefault(MASK, pins["H"])

    base_support = Support(base)
    patched_support = Support(patched)
    rejected = set()
    for attempt in range(1, 21):
        patch = build_patch(args, patched, patched_value, by_value, ties, changed, rejected,
                            base_support, patched_support)
        failed = prove(base, patched, patch["matches"], Path(args.out).with_suffix(".proof"), compiled)
        print(f"eco_patch: round {attempt}, {len(patch['matches'])} nets taken from the base, "
              f"{len(failed)} not proved equal")
        if not failed:
            break
        rejected.update(failed)
    else:
        raise SystemExit("eco_patch: the matches are still not proved after 20 rounds")
    new_cells = patch["new_cells"]
    new_flops = patch["new_flops"]
    rewires = patch["rewires"]

    result = {
        "patterns": PATTERNS,
        "seed": args.seed,
        "changed": [{"inst": name, "pin": pin, "reason": reason} for (name, pin), reason in changed],
        "new_flops": new_flops,
        "new_cells": new_cells,
        "rewires": rewires,
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_flops)} new flops, "
          f"{len(new_cells)} new cells, {len(rewires)} pins rewired")
    for (name, pin), reason in changed:
        print(f"eco_patch: {reason:8s} {name}/{pin}")
    for cell in new_cells:
        print(f"eco_patch: cell {cell['name']} {cell['master']} from {cell['copied_from']}")


if __name__ == "__main__":
    main()
