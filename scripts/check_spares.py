#!/usr/bin/env python3
"""Spare cells and revision ties on a placed DEF, against flow/spare_plan.tcl.

usage: check_spares.py --def FILE [--chains scan_chains.tsv] [--stage placed|clocked]
                       [--after-eco --revision BYTE]
With --after-eco the DEF is a metal-only change of the release, in which spares may be used.
Exit 0 when every rule holds, 1 when one is broken, 2 when the check cannot run.
"""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

BANK_GATES = {"strobe": "u_regs.u_strobe_gate.u_icg", "active": "u_regs.u_active_gate.u_icg"}
REVISION_TIE = "u_regs.u_revision.g_bit[{}].g_tie.u_tie"
NOT_DESIGN = ("FILLER", "DECAP", "TAPCELL")


class CannotRun(Exception):
    pass


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_plan(path, scan_flop):
    text = open(path).read()

    def number(name):
        match = re.search(r"^set %s\s+(\S+)" % name, text, re.M)
        if not match:
            raise CannotRun("%s: no %s" % (path, name))
        return float(match.group(1))

    def cells(name):
        match = re.search(r"^set %s \[list \\\n((?:.*\\\n)*.*\])\s*$" % name, text, re.M)
        if not match:
            raise CannotRun("%s: no %s" % (path, name))
        entries = re.findall(r"\[list (\w+)\s+(\S+)\s+(\d+)\]", match.group(1))
        return [(kind, scan_flop if master == "$::env(SCAN_FLOP)" else master, int(count))
                for kind, master, count in entries]

    need = re.search(r"^set spare_bank_need \{([^}]*)\}", text, re.M)
    ties = {name: re.search(r"^set spare_tie_%s\s+(\S+)" % name, text, re.M) for name in ("high", "low")}
    if not need or None in ties.values():
        raise CannotRun("%s: no bank need or tie masters" % path)
    words = need.group(1).split()
    return {
        "reach": number("spare_reach"),
        "grid_reach": number("spare_grid_reach"),
        "group": cells("spare_group_cells"),
        "bank": cells("spare_bank_cells"),
        "need": {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)},
        "tie_high": ties["high"].group(1),
        "tie_low": ties["low"].group(1),
        "tie_block": int(number("spare_bank_tie_block")),
        "revision_bits": int(number("spare_revision_bits")),
    }


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "inputs": set(), "outputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            masters[name]["inputs"].add(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            masters[name]["outputs"].add(pin["name"])
                    pin = None
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "pins": defaultdict(dict)}
    section = None
    statement = ""
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                words = statement.split()
                if match:
                    name = match.group(1).replace("\\", "")
                    design["components"][name] = {"master": match.group(2), "status": match.group(3),
                                                  "x": int(match.group(4)), "y": int(match.group(5)),
                                                  "orient": match.group(6)}
                elif len(words) >= 3:
                    design["components"][words[1].replace("\\", "")] = {"master": words[2], "status": "UNPLACED"}
                statement = ""
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    design["nets"][net] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                    collecting = True
                if net is None or not collecting:
                    if stripped.endswith(";"):
                        net = None
                    continue
                if stripped.startswith("+") or stripped.startswith(";"):
                    collecting = False
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped.split("+")[0]):
                    inst = inst.replace("\\", "")
                    design["nets"][net].append((inst, pin))
                    design["pins"][inst][pin] = net
                if stripped.endswith(";"):
                    net = None
    if "dbu" not in design or not design["rows"] or not design["components"]:
        raise CannotRun("%s: no units, rows or components" % path)
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", default="flow/spare_plan.tcl")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--chains")
    parser.add_argument("--stage", choices=("placed", "clocked"), default="clocked")
    parser.add_argument("--after-eco", action="store_true", help="spares may be used by a metal-only change")
    parser.add_argument("--revision", metavar="BYTE", help="revision byte the ties must give after the change (0x03)")
    args = parser.parse_args()
    if args.after_eco != (args.revision is not None):
        parser.error("--after-eco and --revision go together")
    if args.after_eco:
        try:
            args.revision = int(args.revision, 0)
        except ValueError:
            parser.error("--revision %s is not a number" % args.revision)

    if args.stage == "clocked" and not args.chains:
        raise CannotRun("--chains is needed at the clocked stage")
    failures = []

    def rule(ok, text):
        print("%-4s %s" % ("ok" if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    config = read_config(args.config)
    if "SCAN_FLOP" not in config:
        raise CannotRun("%s has no SCAN_FLOP" % args.config)
    plan = read_plan(args.plan, config["SCAN_FLOP"])
    lefs = args.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        lefs = [os.path.join(platform, "lef", name) for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CannotRun("no LEF %s" % lef)
    masters = read_lefs(lefs)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    reach = plan["reach"]

    def box(name):
        cell = components[name]
        if "x" not in cell:
            raise CannotRun("%s is not placed" % name)
        master = masters.get(cell["master"])
        if master is None or master["size"] is None:
            raise CannotRun("no LEF size for %s (%s)" % (name, cell["master"]))
        width, height = master["size"]
        x, y = cell["x"] / dbu, cell["y"] / dbu
        return x, y, x + width, y + height

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst in components and pin in masters.get(components[inst]["master"], {}).get("outputs", ()):
                return inst, pin
        return None

    # spares by place
    groups = defaultdict(list)
    bank = []
    bank_ties = []
    revision = {}
    unknown = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = re.match(r"spare_(g\d+)_(\w+?)_(\d+)$|spare_(g\d+)_(tiehi|tielo)$", name)
        if match:
            groups[match.group(1) or match.group(4)].append(name)
        elif re.match(r"spare_bank_tie(hi|lo)_\d+$", name):
            bank_ties.append(name)
        elif re.match(r"spare_bank_\w+_\d+$", name):
            bank.append(name)
        elif re.match(r"spare_revision_\d+$", name):
            revision[int(name.rsplit("_", 1)[1])] = name
        else:
            unknown.append(name)
    rule(not unknown, "spare names: %d not of a group, the bank cluster or the revision ties %s" % (len(unknown), unknown[:5]))
    spares = [name for name in components if name.startswith("spare_")]

    # grid against the plan
    xs = [row[0] for row in design["rows"]] + [row[0] + row[3] * row[4] for row in design["rows"]]
    site_height = min(masters[c["master"]]["size"][1] for c in components.values()
                      if c["master"] in masters and masters[c["master"]]["size"]) * dbu
    ys = [row[1] for row in design["rows"]] + [row[1] + site_height for row in design["rows"]]
    core_width = (max(xs) - min(xs)) / dbu
    core_height = (max(ys) - min(ys)) / dbu
    pitch = math.sqrt(2.0) * plan["grid_reach"]
    columns = math.ceil(core_width / pitch)
    rows = math.ceil(core_height / pitch)
    rule(len(groups) == columns * rows, "grid groups: %d, plan %d (%d by %d on a %.3f by %.3f um core)"
         % (len(groups), columns * rows, columns, rows, core_width, core_height))
    expected = Counter()
    for kind, master, count in plan["group"]:
        expected[(kind, master)] += count
    expected[("tiehi", plan["tie_high"])] = 1
    expected[("tielo", plan["tie_low"])] = 1
    incomplete = []
    for group, names in sorted(groups.items()):
        found = Counter()
        for name in names:
            kind = re.match(r"spare_g\d+_(tiehi|tielo|\w+?)(_\d+)?$", name).group(1)
            found[(kind, components[name]["master"])] += 1
        if found != expected:
            incomplete.append(group)
    rule(not incomplete, "grid groups complete by kind and master: %d of %d%s" % (
        len(groups) - len(incomplete), len(groups), (", short: " + " ".join(incomplete)) if incomplete else ""))

    # counts and area
    kinds = Counter()
    for name in spares:
        match = re.match(r"spare_(?:g\d+|bank)_(tiehi|tielo|\w+?)(_\d+)?$", name)
        kinds[match.group(1) if match else "revision_tie"] += 1
    design_cells = [name for name, cell in components.items()
                    if cell["master"] in masters and not cell["master"].startswith(NOT_DESIGN)]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    design_area = sum(area(name) for name in design_cells)
    spare_area = sum(area(name) for name in spares)
    group_cells = sum(len(names) for names in groups.values())
    print("spares by place: %d grid groups, %d cells; bank cluster %d cells and %d ties; %d revision ties"
          % (len(groups), group_cells, len(bank), len(bank_ties), len(revision)))
    print("spares by kind: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    print("spares: %d of %d cells (%.2f %%), %.2f of %.2f um2 (%.2f %%), macros not counted (%s)"
          % (len(spares), len(design_cells), 100.0 * len(spares) / len(design_cells), spare_area, design_area,
             100.0 * spare_area / design_area, " ".join(missing) or "none"))

    # used spares
    ties = [name for name in spares if re.search(r"_tie(hi|lo)(_\d+)?$", name)]
    cells = [name for name in spares if name not in ties and name not in revision.values()]
    used = []
    if args.after_eco:
        tie_nets = {pins[name][pin] for name in ties for pin in masters[components[name]["master"]]["outputs"]
                    if pin in pins[name]}

        def is_used(name):
            master = masters[components[name]["master"]]
            for pin in master["inputs"] - {"CLK", "SE", "SI"}:
                net = pins[name].get(pin)
                if net is not None and net not in tie_nets:
                    return True
            return components[name]["master"] != config["SCAN_FLOP"] and any(pin in pins[name] for pin in master["outputs"])

        def kind_of(name):
            return re.match(r"spare_(?:g\d+|bank)_(\w+?)_\d+$", name).group(1)

        def place_of(name):
            match = re.match(r"spare_(g\d+)_", name)
            return match.group(1) if match else "bank cluster"

        used = sorted((name for name in cells if is_used(name)), key=lambda name: (kind_of(name), name))
        used_flops = [name for name in used if components[name]["master"] == config["SCAN_FLOP"]]
        print("used spares: %d (gates %d, flops %d)" % (len(used), len(used) - len(used_flops), len(used_flops)))
        for name in used:
            x, y = box(name)[:2]
            print("     %-12s %-22s %-28s (%.3f, %.3f) %s%s" % (kind_of(name), components[name]["master"], name, x, y,
                  "" if name in bank else "group ", place_of(name)))
        unused = [name for name in cells if name not in used]
        print("unused spares by kind: " + ", ".join("%s %d" % item for item in sorted(Counter(map(kind_of, unused)).items())))
        places = Counter(map(place_of, unused))
        print("unused spares by place: " + ", ".join("%s %d" % (group, places[group]) for group in sorted(groups))
              + ", bank cluster %d" % places["bank cluster"])
        left = Counter(kind_of(name) for name in unused if name in bank)
        print("bank cluster left: " + ", ".join("%s %d" % (kind, left[kind]) for kind, _, _ in plan["bank"]))
    label = "unused " if args.after_eco else ""

    # placement
    loose = [name for name in spares if name not in used and components[name]["status"] not in ("FIXED", "FIRM")]
    rule(not loose, "%sspares fixed: %d not fixed %s" % (label, len(loose), loose[:5]))
    if args.after_eco:
        loose = [name for name in used if components[name]["status"] != "FIXED"]
        rule(not loose, "used spares FIXED: %d of %d %s" % (len(used) - len(loose), len(used), loose[:5]))

    # ties: every gate and flop input on its own group's low tie, outputs open
    def own_tie(name):
        match = re.match(r"(spare_g\d+)_", name)
        if match:
            return {match.group(1) + "_tielo"}
        return set(bank_ties)

    untied = []
    driven = []
    for name in cells:
        if name in used:
            continue
        master = masters[components[name]["master"]]
        for pin in sorted(master["inputs"]):
            if pin in ("CLK", "SE", "SI"):
                continue
            net = pins[name].get(pin)
            source = driver(net) if net else None
            if not source or source[0] not in own_tie(name) or components[source[0]]["master"] != plan["tie_low"]:
                untied.append("%s/%s" % (name, pin))
        for pin in sorted(master["outputs"]):
            if pin != "QN" and pin in pins[name]:
                driven.append("%s/%s" % (name, pin))
    rule(not untied, "%sspare inputs on their own group's tie: %d not %s" % (label, len(untied), untied[:5]))
    rule(not driven, "%sspare gate outputs open: %d connected %s" % (label, len(driven), driven[:5]))

    # used spares: inputs tied or driven, gate outputs loaded
    if args.after_eco:
        loose_inputs = []
        count = 0
        for name in used:
            for pin in sorted(masters[components[name]["master"]]["inputs"] - {"CLK", "SE", "SI"}):
                count += 1
                net = pins[name].get(pin)
                if net is None:
                    loose_inputs.append("%s/%s open" % (name, pin))
                elif net not in tie_nets and not driver(net) and not any(inst == "PIN" for inst, _ in nets[net]):
                    loose_inputs.append("%s/%s on undriven %s" % (name, pin, net))
        rule(not loose_inputs, "used spare inputs on a spare tie or a driven net: %d of %d %s"
             % (count - len(loose_inputs), count, loose_inputs[:5]))
        idle = []
        for name in used:
            if name in used_flops:
                continue
            outputs = [pins[name][pin] for pin in masters[components[name]["master"]]["outputs"] if pin in pins[name]]
            if not any(len(nets[net]) > 1 for net in outputs):
                idle.append(name)
        rule(not idle, "used spare gates driving a load: %d of %d %s"
             % (len(used) - len(used_flops) - len(idle), len(used) - len(used_flops), idle[:5]))

    # distance from every site to the nearest group centre
    centres = []
    for group, names in sorted(groups.items()):
        boxes = [box(name) for name in names]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    worst = (0.0, None)
    if centres:
        points = numpy.array(centres)
        for x, y, orient, count, step in design["rows"]:
            site_x = (x + step / 2 + step * numpy.arange(count)) / dbu
            site_y = (y + site_height / 2) / dbu
            distance = numpy.full(count, numpy.inf)
            for gx, gy in points:
                distance = numpy.minimum(distance, numpy.hypot(site_x - gx, site_y - gy))
            index = int(numpy.argmax(distance))
            if distance[index] > worst[0]:
                worst = (float(distance[index]), (float(site_x[index]), site_y))
    rule(centres and worst[0] <= reach, "largest distance from a site to a group centre: %.2f um at %s (limit %.0f um)"
         % (worst[0], "(%.2f, %.2f)" % worst[1] if worst[1] else "-", reach))

    # bank cluster against release 2.1's change
    bank_kinds = Counter()
    for name in bank:
        kind = re.match(r"spare_bank_(\w+?)_\d+$", name).group(1)
        bank_kinds["flop" if kind.endswith("flop") else kind] += 1
    short = ["%s %d of %d" % (kind, bank_kinds[kind], count) for kind, count in plan["need"].items() if bank_kinds[kind] < count]
    expected_bank = sum(count for _, _, count in plan["bank"])
    rule(len(bank) == expected_bank and not short, "bank cluster: %d cells (plan %d), %s"
         % (len(bank), expected_bank, ("short of release 2.1's kinds: " + ", ".join(short)) if short else "release 2.1's kinds covered"))
    rule(len(bank_ties) == 2 * math.ceil(expected_bank / plan["tie_block"]),
         "bank ties: %d" % len(bank_ties))

    copies = {}
    for role, gate in BANK_GATES.items():
        copies[role] = [name for name in components if re.fullmatch(re.escape(gate) + r"(_clone\d+)?", name)]
        rule(bool(copies[role]), "copies of %s: %d" % (gate, len(copies[role])))

    def real_sinks(copy):
        net = pins[copy].get("GCLK")
        return [inst for inst, pin in nets.get(net, []) if pin == "CLK" and not inst.startswith("spare_")] if net else []

    for role in BANK_GATES:
        targets = copies[role]
        if args.stage == "clocked":
            targets = [copy for copy in targets if real_sinks(copy)]
        if not targets or not bank:
            rule(False, "bank cluster to the %s gate: no copy that clocks register flops" % role)
            continue
        spots = [centre(copy) for copy in targets]
        distances = [min(math.hypot(cx - sx, cy - sy) for sx, sy in spots) for cx, cy in map(centre, bank)]
        rule(max(distances) <= reach, "bank cluster to the nearest %s gate copy%s: largest %.2f um, median %.2f um (limit %.0f um)"
             % (role, " clocking register flops" if args.stage == "clocked" else "", max(distances),
                sorted(distances)[len(distances) // 2], reach))

    # flops: gated, on the bank gates, stitched
    flops = [name for name in spares if components[name]["master"] == config["SCAN_FLOP"]]
    if args.stage == "clocked":
        ungated = []
        on_gate = Counter()
        for name in flops:
            net = pins[name].get("CLK")
            source = driver(net) if net else None
            if not source or not components[source[0]]["master"].startswith("ICG") or source[1] != "GCLK":
                ungated.append(name)
                continue
            for role, gate in BANK_GATES.items():
                if name.startswith("spare_bank_%s_flop" % role) and re.fullmatch(re.escape(gate) + r"(_clone\d+)?", source[0]):
                    on_gate[role] += 1
        rule(not ungated, "spare flops clocked by a clock gate: %d of %d %s" % (len(flops) - len(ungated), len(flops), ungated[:5]))
        for role, gate in BANK_GATES.items():
            rule(on_gate[role] >= 3, "bank flops on a copy of %s: %d (need 3)" % (gate, on_gate[role]))
        unstitched = [name for name in flops if name not in used
                      and (pins[name].get("SI") is None or pins[name].get("SI") == pins[name].get("QN"))]
        rule(not unstitched, "%sspare flops stitched: %d not %s" % (label, len(unstitched), unstitched[:5]))
        if args.after_eco:
            unstitched = [name for name in used_flops if pins[name].get("SI") is None or pins[name].get("SE") is None
                          or pins[name].get("SI") == pins[name].get("QN")]
            rule(not unstitched, "used spare flops stitched, SI and SE connected: %d of %d %s"
                 % (len(used_flops) - len(unstitched), len(used_flops), unstitched[:5]))
        with open(args.chains) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("chain\t")]
        listed = {row[2] for row in rows}
        absent = [name for name in flops if name not in listed]
        rule(not absent, "spare flops in the chain table: %d of %d" % (len(flops) - len(absent), len(flops)))
        # a grid spare flop holds an unknown value after reset, so none may drive a scan_out
        tails = {}
        for row in rows:
            if row[0] not in tails or int(row[1]) > int(tails[row[0]][1]):
                tails[row[0]] = row
        spare_tails = sorted(row[2] for row in tails.values() if row[2].startswith("spare_"))
        rule(not spare_tails, "chains ending on a spare flop: %d %s" % (len(spare_tails), spare_tails[:5]))
    else:
        print("note spare flop clocks and chains are judged at the clocked stage, not on this placement")

    # revision ties and their opposites
    bad = []
    byte = 0
    for bit in range(plan["revision_bits"]):
        tie = REVISION_TIE.format(bit)
        opposite = revision.get(bit)
        if tie not in components or opposite is None:
            bad.append("bit %d: missing" % bit)
            continue
        a, b = components[tie], components[opposite]
        pair = {a["master"], b["master"]}
        reason = None
        if pair != {plan["tie_high"], plan["tie_low"]}:
            reason = "not of opposite values"
        elif a["status"] not in ("FIXED", "FIRM") or b["status"] not in ("FIXED", "FIRM"):
            reason = "not fixed"
        elif a["y"] != b["y"] or a["orient"] != b["orient"]:
            reason = "not in one row"
        elif not (abs(box(tie)[2] - box(opposite)[0]) < 1e-6 or abs(box(opposite)[2] - box(tie)[0]) < 1e-6):
            reason = "not abutted"
        elif args.after_eco:
            # after the change either tie of the pair may drive the bit, never both
            connected = [(name, pins[name][pin]) for name in (tie, opposite)
                         for pin in masters[components[name]["master"]]["outputs"] if pin in pins[name]]
            if len(connected) != 1:
                reason = "%d ties of the pair connected" % len(connected)
            elif len(nets[connected[0][1]]) < 2:
                reason = "revision tie drives nothing"
        elif not any(pin in pins[tie] for pin in masters[a["master"]]["outputs"]):
            reason = "revision tie drives nothing"
        elif any(pin in pins[opposite] for pin in masters[b["master"]]["outputs"]):
            reason = "opposite tie is connected"
        if reason:
            bad.append("bit %d: %s" % (bit, reason))
        elif args.after_eco:
            source, net = connected[0]
            value = int(components[source]["master"] == plan["tie_high"])
            byte |= value << bit
            x, y = box(tie)[:2]
            print("     bit %d: %s %s and %s %s abutted at (%.3f, %.3f), %s = %d from %s"
                  % (bit, tie, a["master"], opposite, b["master"], x, y, net, value, source))
        else:
            x, y = box(tie)[:2]
            print("     bit %d: %s %s and %s %s abutted at (%.3f, %.3f)"
                  % (bit, tie, a["master"], opposite, b["master"], x, y))
    rule(not bad, "revision ties beside their opposites: %d of %d%s" % (
        plan["revision_bits"] - len(bad), plan["revision_bits"], (", " + "; ".join(bad)) if bad else ""))
    if args.after_eco:
        rule(not bad and byte == args.revision, "revision byte from the ties: %s, expected 0x%02X"
             % ("unknown" if bad else "0x%02X" % byte, args.revision))

    if failures:
        print("SPARES FAIL: %d rules broken" % len(failures))
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print("SPARES FAIL: the check cannot run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
