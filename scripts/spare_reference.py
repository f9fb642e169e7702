#!/usr/bin/env python3
"""Writes the reference netlist for sign-off's equivalence check: the synthesized
netlist with the spare cells added as the spares and clock gates stages add them.

usage: spare_reference.py --synth synth.v --netlist final.v --out synth_spares.v [--skip-used]

With --skip-used (after a metal-only change), a spare that the change has put to use is left
out, since the synthesized netlist of the changed RTL holds its function.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s(?:\[\d+\])?|[^\s()]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        yield cell, plain(name), {pin: net.strip() for pin, net in PIN.findall(body)}


def used(pins):
    """A spare is used once a data input leaves its tie, or a gate or tie output drives a net."""
    for pin, net in pins.items():
        net = plain(net)
        if pin in ("CLK", "SE", "SI", "QN"):
            continue
        if not re.fullmatch(r"spare_\w+_low(_\d+)?", net):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-used", action="store_true")
    args = parser.parse_args()

    synth = open(args.synth).read()
    netlist = open(args.netlist).read()

    # clock gates of the synthesized netlist by name, and the gate copy driving each net of the layout
    synth_gclk = {name: pins["GCLK"] for cell, name, pins in instances(synth) if cell.startswith("ICG")}
    layout_gate = {plain(pins["GCLK"]): name for cell, name, pins in instances(netlist) if cell.startswith("ICG")}
    if not synth_gclk or not layout_gate:
        sys.exit("spare_reference: no clock gates found")

    lines = []
    wires = set()
    spares = 0
    skipped = []
    for cell, name, pins in instances(netlist):
        if not name.startswith("spare_"):
            continue
        if args.skip_used and used(pins):
            skipped.append(name)
            continue
        spares += 1
        connections = []
        for pin, net in pins.items():
            if pin == "CLK":
                gate = layout_gate.get(plain(net))
                if gate is None:
                    sys.exit(f"spare_reference: {name} is clocked by {net}, which no clock gate drives")
                original = re.sub(r"_clone\d+$", "", gate)
                if original not in synth_gclk:
                    sys.exit(f"spare_reference: {name}'s gate {gate} has no original {original} in the synthesized netlist")
                net = synth_gclk[original]
            elif pin == "SE":
                net = "scan_en"
            elif pin in ("SI", "QN"):
                # unstitched, as the spares stage makes them: SI on the flop's own QN
                net = f"{name}_qn"
                wires.add(net)
            elif re.fullmatch(r"spare_\w+_low(_\d+)?", plain(net)):
                wires.add(plain(net))
            else:
                sys.exit(f"spare_reference: {name}/{pin} is on {net}, not a spare tie")
            # an escaped name ends at white space
            connections.append(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})")
        lines.append(f"  {cell} {name} ({', '.join(connections)});")
    if not spares:
        sys.exit("spare_reference: the netlist has no spare cells")

    end = synth.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit("spare_reference: no endmodule in the synthesized netlist")
    added = [f"  wire {wire};" for wire in sorted(wires)] + lines
    with open(args.out, "w") as handle:
        handle.write(f"// written by scripts/spare_reference.py from {args.synth} and the spare cells of {args.netlist}\n")
        handle.write(synth[:end] + "\n".join(added) + "\n" + synth[end:])
    print(f"spare_reference: {spares} spare cells added to {args.synth}")
    if args.skip_used:
        print(f"spare_reference: {len(skipped)} used spare cells left out: {' '.join(skipped)}")


if __name__ == "__main__":
    main()
