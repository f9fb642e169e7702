#!/usr/bin/env python3
"""Small DEF cases for scripts/check_spares.py.

extract FULL.def CHAINS OUT.def OUT.tsv: keeps the rows, the spares, the revision ties,
    the clock gates that drive spare flops and every copy of the bank gates, the nets on
    them without wiring, and the chain rows of the spare flops and of each chain's last flop
break IN.def OUT.def --mode group|bank|revision: one group removed, eleven bank OA222 removed,
    or one revision tie's opposite moved a site away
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
    args = parser.parse_args()
    if args.command == "extract":
        extract(args.full, args.chains, args.out, args.out_chains)
    else:
        break_case(args.source, args.out, args.mode)


if __name__ == "__main__":
    main()
