#!/usr/bin/env python3
"""Small DEF cases for scripts/check_spares.py.

extract FULL.def CHAINS OUT.def OUT.tsv: keeps the rows, the spares, the revision ties,
    the clock gates that drive spare flops and every copy of the bank gates, the nets on
    them without wiring, and the chain rows of the spare flops and of each chain's last flop
break IN.def OUT.def --mode group|bank|revision: one group removed, eleven bank OA222 removed,
    or one revision tie's opposite moved a site away
eco IN.def OUT.def --mode good|open|unchained|both: a metal-only change that uses a NAND2 and
    an inverter of g13, a bank OA222 and a bank strobe flop and moves revision bit 0 to its
    opposite tie (0x03); then the same with the NAND2's tied input left open, with the used
    flop taken off its chain, or with both ties of bit 0 on its net
"""
import argparse
import re
import sys

KEEP = re.compile(r"spare_|u_regs\.u_revision\.|u_regs\.u_(strobe|active)_gate\.u_icg")


def statements(lines, start):
    """Statements of a DEF section from the line after its header up to its END line."""
    body = []
    index = start + 1
    while not lines[index].startswith("END "):
        body.append(lines[index])
        index += 1
        if body[-1].rstrip().endswith(";"):
            yield "".join(body)
            body = []
    yield None


def extract(full, chains, out, out_chains):
    lines = open(full).readlines()
    header = []
    components = {}
    nets = {}
    for index, line in enumerate(lines):
        if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW ")):
            header.append(line)
        elif line.startswith("COMPONENTS "):
            for text in statements(lines, index):
                if text is None:
                    break
                components[text.split()[1].replace("\\", "")] = text
        elif line.startswith("NETS "):
            for text in statements(lines, index):
                if text is None:
                    break
                connections = text.split("+")[0] if "+ " in text else text
                name = text.split()[1]
                nets[name] = (connections.rstrip().rstrip(";").rstrip(), re.findall(r"\( (\S+) (\S+) \)", connections))

    keep = {name for name in components if KEEP.match(name)}
    kept_nets = {}
    for name, (connections, pins) in nets.items():
        if any(inst.replace("\\", "") in keep for inst, _ in pins):
            kept_nets[name] = (connections, pins)
    # the drivers of spare flop clocks
    for name, (connections, pins) in list(kept_nets.items()):
        for inst, pin in pins:
            if pin == "GCLK":
                keep.add(inst.replace("\\", ""))
    for name, (connections, pins) in nets.items():
        if any(inst.replace("\\", "") in keep and pin == "GCLK" for inst, pin in pins):
            kept_nets[name] = (connections, pins)

    with open(out, "w") as handle:
        handle.write("# written by tests/spares/make_case.py from %s\n" % full.split("/")[-1])
        handle.writelines(header)
        handle.write("COMPONENTS %d ;\n" % len(keep))
        for name in sorted(keep):
            handle.write(components[name])
        handle.write("END COMPONENTS\n")
        handle.write("NETS %d ;\n" % len(kept_nets))
        for name in sorted(kept_nets):
            handle.write(kept_nets[name][0].strip().replace("\n", " ") + " ;\n")
        handle.write("END NETS\nEND DESIGN\n")

    rows = open(chains).readlines()
    last = {}
    for line in rows[1:]:
        chain, position = line.split("\t")[:2]
        last[chain] = max(last.get(chain, -1), int(position))
    with open(out_chains, "w") as handle:
        for line in rows:
            fields = line.split("\t")
            if (line.startswith("chain\t") or fields[2].startswith("spare_")
                    or int(fields[1]) == last[fields[0]]):
                handle.write(line)
    print("%d components, %d nets" % (len(keep), len(kept_nets)))


def break_case(source, out, mode):
    text = open(source).read()
    if mode == "group":
        removed = "spare_g13_"
        kept = [line for line in text.split("\n") if not line.lstrip().startswith("- " + removed)]
        text = re.sub(r"\( %s\S+ \S+ \)" % removed, "", "\n".join(kept))
        print("group g13 removed")
    elif mode == "bank":
        for index in range(11):
            name = "spare_bank_oa222_%02d" % index
            text = "\n".join(line for line in text.split("\n") if not line.lstrip().startswith("- %s " % name))
            text = re.sub(r"\( %s \S+ \)" % name, "", text)
        print("eleven bank OA222 removed")
    else:
        match = re.search(r"(- spare_revision_3 \S+ .*?\( )(\d+) (\d+)( \))", text)
        if not match:
            sys.exit("no spare_revision_3 in %s" % source)
        text = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 54) + " " + match.group(3) + match.group(4) + text[match.end():]
        print("spare_revision_3 moved one site east")
    with open(out, "w") as handle:
        handle.write(text)


def connect(text, net, inst, pin):
    match = re.search(r"^- %s .*;$" % re.escape(net), text, re.M)
    if match:
        line = match.group(0)[:-1].rstrip() + " ( %s %s ) ;" % (inst, pin)
        return text[:match.start()] + line + text[match.end():]
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", "NETS %d ;" % (count + 1), text, flags=re.M)
    return text.replace("END NETS\n", "- %s ( %s %s ) ;\nEND NETS\n" % (net, inst, pin))


def disconnect(text, inst, pin):
    pattern = r" \( %s %s \)" % (re.escape(inst), re.escape(pin))
    if not re.search(pattern, text):
        sys.exit("no %s/%s on a net" % (inst, pin))
    return re.sub(pattern, "", text)


def net_of(text, inst, pin):
    match = re.search(r"^- (\S+) .*\( %s %s \)" % (re.escape(inst), re.escape(pin)), text, re.M)
    if not match:
        sys.exit("no %s/%s on a net" % (inst, pin))
    return match.group(1)


def eco_case(source, out, mode):
    text = open(source).read()
    # the revision nets are the only data nets of the case whose drivers are in it
    moves = [
        ("spare_g13_nand2_00", "A", "u_regs.revision[2]"),
        ("spare_g13_nand2_00", "Y", "eco_g13_nand"),
        ("spare_g13_inv_00", "A", "eco_g13_nand"),
        ("spare_g13_inv_00", "Y", "eco_g13_out"),
        ("u_regs.cfg_inv\\[13\\]_reg", "D", "eco_g13_out"),
        ("spare_bank_oa222_00", "A1", "u_regs.revision[1]"),
        ("spare_bank_oa222_00", "Y", "eco_strobe_d"),
        ("spare_bank_strobe_flop_00", "D", "eco_strobe_d"),
    ]
    for inst, pin, net in moves:
        if re.search(r" \( %s %s \)" % (re.escape(inst), re.escape(pin)), text):
            text = disconnect(text, inst, pin)
        text = connect(text, net, inst, pin)
    if mode != "both":
        text = disconnect(text, "u_regs.u_revision.g_bit\\[0\\].g_tie.u_tie", "L")
    text = connect(text, "u_regs.revision[0]", "spare_revision_0", "H")

    if mode == "open":
        text = disconnect(text, "spare_g13_nand2_00", "B")
    elif mode == "unchained":
        # the flop's scan input net takes over the loads of its QN
        flop = "spare_bank_strobe_flop_00"
        scan_in = net_of(text, flop, "SI")
        scan_out = net_of(text, flop, "QN")
        line = re.search(r"^- %s (.*) ;$" % re.escape(scan_out), text, re.M)
        loads = [load for load in re.findall(r"\( (\S+) (\S+) \)", line.group(1)) if load[0] != flop]
        text = text[:line.start()] + text[line.end() + 1:]
        count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^NETS \d+ ;", "NETS %d ;" % (count - 1), text, flags=re.M)
        for inst, pin in loads:
            text = connect(text, scan_in, inst, pin)
        text = disconnect(text, flop, "SI")
        text = disconnect(text, flop, "SE")
    with open(out, "w") as handle:
        handle.write(text)
    print("change with %d moves, mode %s" % (len(moves), mode))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract")
    command.add_argument("full")
    command.add_argument("chains")
    command.add_argument("out")
    command.add_argument("out_chains")
    command = commands.add_parser("break")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--mode", choices=("group", "bank", "revision"), required=True)
    command = commands.add_parser("eco")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--mode", choices=("good", "open", "unchained", "both"), required=True)
    args = parser.parse_args()
    if args.command == "extract":
        extract(args.full, args.chains, args.out, args.out_chains)
    elif args.command == "eco":
        eco_case(args.source, args.out, args.mode)
    else:
        break_case(args.source, args.out, args.mode)


if __name__ == "__main__":
    main()
