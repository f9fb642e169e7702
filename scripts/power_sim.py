#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

DECLARATIONS = {"input", "output", "inout", "wire"}
SKIPPED = {"module", "endmodule", "assign", "reg", "supply0", "supply1", "tri", "wand", "wor"}

# latch open while CLK is low, as the kit's latch_posedge_precontrol cell
CLOCK_GATE = """module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_q;
  bit forced = 1'b0;
  always_latch if (!CLK) open_q = ENA | SE | forced;
  assign GCLK = CLK & open_q;

  // +power_gates_open holds the gate open from the window's start, for the bad-input run
  initial if ($test$plusargs("power_gates_open")) begin
    real from_ns = 0.0;
    void'($value$plusargs("power_from_ns=%f", from_ns));
    #(from_ns) forced = 1'b1;
  end
endmodule
"""

SAMPLING = """
  import "DPI-C" function void power_sample(int word, longint unsigned value);
  import "DPI-C" function void power_finish();
  final power_finish();
"""

# Transitions of the sampled nets, counted once simulated time has moved on, so that the
# steps Verilator takes within one time slot never count. Only time inside the window counts.
COUNTER = r"""#include "verilated.h"
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace {

struct Word {
    uint64_t settled = 0, latest = 0, time = 0;
    uint64_t toggles[64] = {};
    double high_ns[64] = {}, since_ns[64] = {};
};

std::vector<Word> words(WORDS);
double from_ns = 0.0, to_ns = INFINITY;
bool window_read = false;

std::string plusarg(const char* name) {
    const std::string found = Verilated::commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name;
    return found.size() > prefix.size() ? found.substr(prefix.size()) : std::string();
}

void read_window() {
    if (window_read) return;
    window_read = true;
    const std::string from = plusarg("power_from_ns="), to = plusarg("power_to_ns=");
    if (!from.empty()) from_ns = atof(from.c_str());
    if (!to.empty()) to_ns = atof(to.c_str());
}

double in_ns(uint64_t time) { return time * std::pow(10.0, Verilated::timeprecision() + 9); }

void settle(Word& word) {
    const double now = in_ns(word.time);
    const double clipped = std::min(std::max(now, from_ns), to_ns);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        if (now > from_ns && now <= to_ns) word.toggles[bit]++;
        if (word.settled >> bit & 1) word.high_ns[bit] += clipped - word.since_ns[bit];
        word.since_ns[bit] = clipped;
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" void power_sample(int index, unsigned long long value) {
    read_window();
    Word& word = words[index];
    if (value == word.latest) return;
    if (Verilated::time() != word.time) settle(word);
    word.latest = value;
    word.time = Verilated::time();
}

extern "C" void power_finish() {
    read_window();
    const std::string path = plusarg("power_counts=");
    if (path.empty()) return;
    FILE* file = fopen(path.c_str(), "w");
    if (!file) return;
    const double end_ns = std::min(in_ns(Verilated::time()), to_ns);
    fprintf(file, "window %.4f %.4f\n", from_ns, end_ns);
    for (Word& word : words) {
        settle(word);
        word.time = Verilated::time();
        for (int bit = 0; bit < 64; bit++) {
            if (word.settled >> bit & 1) word.high_ns[bit] += end_ns - std::max(word.since_ns[bit], from_ns);
            fprintf(file, "%" PRIu64 " %.4f\n", word.toggles[bit], word.high_ns[bit]);
        }
    }
    fclose(file);
}
"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(word):
    return word[1:] if word.startswith("\\") else word


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


class Netlist:
    """Ports, nets and instance connections of one flat module."""

    def __init__(self, path, top):
        self.widths = {}       # net or port name: (msb, lsb) or None
        self.ports = []
        self.instances = []    # (cell, name, {pin: [bit, ...] msb first})
        statements, current = [], []
        for token in tokens(Path(path).read_text()):
            current.append(token)
            if token == ";" or token == "endmodule":
                statements.append(current)
                current = []
        inside = False
        for words in statements:
            if words[0] == "module":
                inside = plain(words[1]) == top
                continue
            if words[0] == "endmodule" or words[-1] == "endmodule":
                if inside:
                    break
                continue
            if not inside:
                continue
            if words[0] in DECLARATIONS:
                self.declare(words)
            elif words[0] not in SKIPPED and len(words) > 2:
                self.instance(words)
        if not self.instances:
            sys.exit(f"power_sim: {path} holds no instance in module {top}")

    def declare(self, words):
        index, width = 1, None
        if words[1] == "[":
            width = (int(words[2]), int(words[4]))
            index = 6
        for word in words[index:-1]:
            if word == ",":
                continue
            self.widths[plain(word)] = width
            if words[0] != "wire":
                self.ports.append(plain(word))

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [(name, None)]
        step = -1 if width[0] >= width[1] else 1
        return [(name, index) for index in range(width[0], width[1] + step, step)]

    def expression(self, words):
        """Bits of a connection, msb first: (net, index), or a constant as ('1'b0', None)."""
        found, position = [], 0
        while position < len(words):
            word = words[position]
            if word in "{},":
                position += 1
            elif "'" in word:
                size, value = word.split("'")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                found += [(f"1'b{number >> bit & 1}", None) for bit in reversed(range(int(size)))]
                position += 1
            elif position + 1 < len(words) and words[position + 1] == "[":
                high = int(words[position + 2])
                if words[position + 3] == ":":
                    low = int(words[position + 4])
                    step = -1 if high >= low else 1
                    found += [(plain(word), index) for index in range(high, low + step, step)]
                    position += 6
                else:
                    found.append((plain(word), high))
                    position += 4
            else:
                found += self.bits(plain(word))
                position += 1
        return found

    def instance(self, words):
        cell, name = words[0], plain(words[1])
        pins, position = {}, words.index("(") + 1
        while position < len(words):
            if words[position] == ".":
                pin = plain(words[position + 1])
                depth, start = 0, position + 2
                for end in range(start, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                pins[pin] = self.expression(words[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.instances.append((cell, name, pins))

    def nets(self):
        every = []
        for name in self.widths:
            every += self.bits(name)
        return every


def bit_text(bit):
    name, index = bit
    return verilog_name(name) if index is None else f"{verilog_name(name)}[{index}]"


def models(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    libs = sorted(str(path) for path in Path(args.libs).glob("*.lib"))
    if not libs:
        sys.exit(f"power_sim: no Liberty in {args.libs}")

    # functions from Liberty; clock gates have a statetable, so they are modelled here
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {' '.join(libs)}; write_verilog -noattr {out / 'liberty_cells.v'}"
    log = out / "liberty_cells.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if status.returncode:
        sys.exit(f"power_sim: yosys failed on the Liberty, see {log}")
    modelled = set(re.findall(r"^module (\S+)\(", (out / "liberty_cells.v").read_text(), re.M))

    own = {name.strip() for name in args.own.split(",") if name.strip()}
    used = {}
    if args.netlist:
        for cell, _, pins in Netlist(args.netlist, args.top).instances:
            used[cell] = used.get(cell, True) and not pins
    gates = sorted({name for name in used if name.startswith("ICG")} | {"ICGx1_ASAP7_75t_L"})
    stubs = [name for name, empty in sorted(used.items()) if empty and name not in modelled | own | set(gates)]
    missing = [name for name, empty in sorted(used.items()) if not empty and name not in modelled | own | set(gates)]
    if missing:
        sys.exit(f"power_sim: no model for the netlist's cells {', '.join(missing)}")

    text = "`timescale 1ns/1ps\n" + "".join(CLOCK_GATE.format(name=name) for name in gates)
    text += "".join(f"module {name}; endmodule\n" for name in stubs)
    (out / "own_cells.sv").write_text(text)
    print(f"power_sim: {len(modelled)} cells from Liberty, {len(gates)} clock gates and {len(stubs)} physical cells modelled here")


def instrument(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist, args.top)
    nets = netlist.nets()
    (out / "nets.txt").write_text("".join(f"{name} {'-' if index is None else index}\n" for name, index in nets))

    lines = [SAMPLING]
    for word in range(0, len(nets), 64):
        chunk = [bit_text(bit) for bit in nets[word:word + 64]]
        lines.append(f"  always_comb power_sample({word // 64}, 64'({{{', '.join(reversed(chunk))}}}));")
    text = Path(args.netlist).read_text()
    head = re.search(rf"^\s*module\s+{re.escape(args.top)}\b", text, re.M)
    end = text.find("endmodule", head.end()) if head else -1
    if end < 0:
        sys.exit(f"power_sim: no module {args.top} in {args.netlist}")
    (out / "netlist.sv").write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    (out / "power_count.cpp").write_text(COUNTER.replace("WORDS", str((len(nets) + 63) // 64)))
    print(f"power_sim: {len(nets)} net bits of {len(netlist.instances)} instances sampled")


def saif_name(name):
    if not re.fullmatch(r"[A-Za-z_][\w$.\[\]]*", name):
        return None
    return name.replace("[", "\\[").replace("]", "\\]")


def saif(args):
    netlist = Netlist(args.netlist, args.top)
    listed = [line.split() for line in Path(args.nets).read_text().splitlines()]
    rows = Path(args.counts).read_text().splitlines()
    if not rows or not rows[0].startswith("window "):
        sys.exit(f"power_sim: {args.counts} has no window line")
    start_ns, end_ns = map(float, rows[0].split()[1:])
    length_ns = end_ns - start_ns
    if length_ns <= 0:
        sys.exit(f"power_sim: the window of {args.counts} is empty ({start_ns} to {end_ns} ns)")
    if len(rows) - 1 < len(listed):
        sys.exit(f"power_sim: {args.counts} holds {len(rows) - 1} rows for {len(listed)} nets")

    # durations in ps, as the SAIF's timescale
    span = round(length_ns * 1000)
    activity = {("1'b0", None): (span, 0, 0), ("1'b1", None): (0, span, 0)}
    for (name, index), row in zip(listed, rows[1:]):
        toggles, high_ns = row.split()
        high = min(span, max(0, round(float(high_ns) * 1000)))
        activity[(name, None if index == "-" else int(index))] = (span - high, high, int(toggles))

    def entry(pin, bit):
        low, high, toggles = activity[bit]
        return f"({pin} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {span})", "(INSTANCE lfr_tb", " (INSTANCE dut", "  (NET"]
    for port in netlist.ports:
        for bit in netlist.bits(port):
            name = port if bit[1] is None else f"{port}[{bit[1]}]"
            lines.append(f"   {entry(saif_name(name), bit)}")
    lines.append("  )")
    written, skipped = 0, []
    for cell, name, pins in netlist.instances:
        scope = saif_name(name)
        if scope is None:
            skipped.append(name)
            continue
        entries = []
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit not in activity:
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                entries.append(f"    {entry(saif_name(label), bit)}")
        if entries:
            lines += [f"  (INSTANCE {scope}", "   (NET", *entries, "   )", "  )"]
            written += len(entries)
    lines += [" )", ")", ")"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"power_sim: {written} pins over {length_ns:.2f} ns from {start_ns:.2f} ns")
    if skipped:
        print(f"power_sim: {len(skipped)} instances have names that SAIF cannot carry, such as {skipped[0]}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("models")
    one.add_argument("--libs", required=True)
    one.add_argument("--netlist")
    one.add_argument("--own", default="fakeram7_128x64,fakeram_256x64")
    one.add_argument("--out", required=True)
    two = sub.add_parser("instrument")
    two.add_argument("--netlist", required=True)
    two.add_argument("--out", required=True)
    three = sub.add_parser("saif")
    three.add_argument("--netlist", required=True)
    three.add_argument("--nets", required=True)
    three.add_argument("--counts", required=True)
    three.add_argument("--output", required=True)
    for each in (one, two, three):
        each.add_argument("--top", default="lfr")
    args = parser.parse_args()
    {"models": models, "instrument": instrument, "saif": saif}[args.command](args)


if __name__ == "__main__":
    main()
