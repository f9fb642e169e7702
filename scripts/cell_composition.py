import argparse
import re
import sys
from collections import Counter, defaultdict

REPAIR_NAME = re.compile(r"^(place|fanout|wire|load_slew|input|output|rebuffer|split|max_cap|max_length)\d+$|_port_buffer$")


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    masters, clock_only = {}, set()
    nets_of = defaultdict(set)
    clock_nets = set()
    section, name, text = None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.startswith("    - "):
                words = line.split()
                masters[words[1].replace("\\", "")] = words[2]
                continue
            if section != "NETS":
                continue
            if line.startswith("    - "):
                name, text = line.split()[1].replace("\\", ""), []
            if name is None:
                continue
            text.append(line)
            if ";" not in line:
                continue
            statement = " ".join(text)
            head = re.split(r" \+ |;", statement)[0]
            for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head):
                if inst != "PIN":
                    nets_of[inst.replace("\\", "")].add(name)
            if "+ USE CLOCK" in statement:
                clock_nets.add(name)
            name = None
    for inst, nets in nets_of.items():
        if nets <= clock_nets:
            clock_only.add(inst)
    return masters, clock_only


def read_verilog(path):
    masters = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+(\S+)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def category(name, master, clock_only=frozenset()):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if master.startswith("fakeram"):
        return "SRAM macros"
    if base.startswith("TAPCELL"):
        return "tap cells"
    if base.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if base.startswith("ICG"):
        return "clock gates (ICG)"
    if base.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return f"flops {base}"
    if base.startswith(("DLL", "DHL")):
        return f"latches {base}"
    if name in clock_only:
        return f"clock buffers {base}"
    if name.startswith("hold"):
        return "hold buffers"
    if REPAIR_NAME.search(name) and base.startswith(("BUF", "INV")):
        return "repair and port buffers"
    return "logic"


def tally(masters, sizes, clock_only=frozenset()):
    counts, areas = Counter(), Counter()
    for name, master in masters.items():
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        kind = category(name, master, clock_only)
        counts[kind] += 1
        areas[kind] += sizes[master]
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description="cells of the final layout beside the synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    final_masters, clock_only = read_def(args.def_path)
    synth_masters = read_verilog(args.synth)
    if not final_masters or not synth_masters:
        raise SystemExit("no cells read")
    final_counts, final_areas = tally(final_masters, sizes, clock_only)
    synth_counts, synth_areas = tally(synth_masters, sizes)

    order = ["logic"]
    order += sorted(kind for kind in final_counts.keys() | synth_counts.keys() if kind.startswith(("flops", "latches")))
    order += ["clock gates (ICG)"]
    order += sorted((kind for kind in final_counts.keys() | synth_counts.keys() if kind.startswith("clock buffers")),
                    key=lambda kind: (re.sub(r"\D", "", kind).zfill(3), kind))
    order += ["hold buffers", "repair and port buffers", "tie cells", "tap cells", "fill and decap", "SRAM macros"]
    unknown = (final_counts.keys() | synth_counts.keys()) - set(order)
    if unknown:
        raise SystemExit(f"unsorted kinds: {sorted(unknown)}")

    rows = [("Kind", "Final cells", "Final um2", "Synthesis cells", "Synthesis um2")]
    for kind in order:
        if final_counts[kind] or synth_counts[kind]:
            rows.append((kind, f"{final_counts[kind]:,}", f"{final_areas[kind]:,.1f}",
                         f"{synth_counts[kind]:,}", f"{synth_areas[kind]:,.1f}"))
    rows.append(("total", f"{sum(final_counts.values()):,}", f"{sum(final_areas.values()):,.1f}",
                 f"{sum(synth_counts.values()):,}", f"{sum(synth_areas.values()):,.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
        if number == 0 or number == len(rows) - 2:
            print(rule)
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
