#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
EDGES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
TILE_MAP = "fakeram_256x64"
SMOOTH_COLUMN = "fakeram7_128x64"
PERIODS = {"clk": 833.0, "pclk": 5000.0}

# sampled arcs, one or two ports of each interface
INPUTS = {
    "clk": ["rst_n", "lf_in_valid", "lf_in_data[0]", "tf_in_valid", "tf_in_data[31]", "lf_out_ready",
            "pv_out_ready"],
    "pclk": ["presetn", "apb_psel", "apb_pwdata[0]"],
}
OUTPUTS = {
    "clk": ["lf_in_ready", "tf_in_ready", "lf_out_valid", "lf_out_data[0]", "pv_out_valid", "pv_out_data[15]",
            "scan_out[0]"],
    "pclk": ["apb_pready", "apb_prdata[0]", "scan_out[15]"],
}

EPSILON = 0.0005

# The clock and core reset enter in a 2 um window beside the tile map, where the chip's
# clock spine ends, whichever command of the pin script places them.
CORNER_PORTS = ("clk", "rst_n")


class Failure(Exception):
    pass


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            values[match.group(1)] = match.group(2)
    return values


def expand(config, name):
    value = os.environ.get(name, config.get(name))
    for _ in range(8):
        if value is None or "$(" not in value:
            break
        value = re.sub(r"\$\((\w+)\)", lambda match: os.environ.get(match.group(1), config.get(match.group(1), match.group(0))),
                       value)
    if not value or "$(" in value:
        raise Failure(f"config: {name} cannot be resolved ('{value}')")
    return value


def setting(config, name, count=1):
    if name not in config:
        raise Failure(f"config: {name} is not set")
    words = config[name].split()
    if len(words) != count:
        raise Failure(f"config: {name} = '{config[name]}', expected {count} value(s)")
    try:
        numbers = [float(word) for word in words]
    except ValueError:
        raise Failure(f"config: {name} = '{config[name]}' is not numeric")
    return numbers[0] if count == 1 else numbers


def macro_size(platform, master):
    path = Path(platform) / "lef" / f"{master}.lef"
    if not path.is_file():
        raise Failure(f"{path} not found")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    if not match:
        raise Failure(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_pin_plan(path):
    text = Path(path).read_text()
    plan = []
    for match in re.finditer(r"set_io_pin_constraint\s+-region\s+(\w+):[^\n]*?\s-pin_names\s+\[ports\s+([^\]]+)\]",
                             text):
        if match.group(1) not in EDGES:
            raise Failure(f"{path}: region edge '{match.group(1)}' not understood")
        plan.append((EDGES[match.group(1)], match.group(2).split()))
    if plan == [] or text.count("set_io_pin_constraint") != len(plan):
        raise Failure(f"{path}: {text.count('set_io_pin_constraint')} pin constraints, {len(plan)} understood")
    return plan


# LEF

def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Failure(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end = match.groups()
        if name != end:
            raise Failure(f"{path}: PIN {name} ends as {end}")
        use = re.search(r"USE\s+(\w+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise Failure(f"{path}: PIN {name}: cannot read '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:])))
        if not shapes:
            raise Failure(f"{path}: PIN {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise Failure(f"{path}: no PIN")
    return float(size.group(1)), float(size.group(2)), pins


def pin_edge(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touching = []
    if abs(x1) < EPSILON:
        touching.append(("west", (y1 + y2) / 2))
    if abs(x2 - width) < EPSILON:
        touching.append(("east", (y1 + y2) / 2))
    if abs(y1) < EPSILON:
        touching.append(("south", (x1 + x2) / 2))
    if abs(y2 - height) < EPSILON:
        touching.append(("north", (x1 + x2) / 2))
    return touching


def check_lef(args, config, port_names):
    failures = []
    width, height, pins = read_lef(args.lef)
    margin = setting(config, "CORE_MARGIN")
    halo = setting(config, "MACRO_HALO")
    scale = (width - 2 * margin) / setting(config, "REFERENCE_WIDTH")
    north_left, north_right = setting(config, "ZONE_NORTH", 2)
    centre_right = setting(config, "ZONE_CENTRE", 2)[1]
    layers = {"west": config.get("PIN_LAYER_HOR"), "east": config.get("PIN_LAYER_HOR"),
              "north": config.get("PIN_LAYER_VER"), "south": config.get("PIN_LAYER_VER")}
    if None in layers.values():
        raise Failure("config: PIN_LAYER_HOR or PIN_LAYER_VER is not set")
    platform = expand(config, "PLATFORM_DIR")
    tile_width, tile_height = macro_size(platform, TILE_MAP)
    column_width = macro_size(platform, SMOOTH_COLUMN)[0]

    # spans along each edge, die coordinates
    corner_low = margin + tile_width + halo
    spans = {
        "west": (margin + tile_height + halo, height - halo),
        "east": (halo, height - halo),
        "north": (margin + north_left * scale, margin + north_right * scale),
        "south clock": (corner_low, corner_low + 2),
        "south": (corner_low + 2, margin + centre_right * scale - column_width - halo),
    }

    # pins against the plan
    plan = read_pin_plan(args.pins)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    used = [0] * len(plan)
    edges = {}
    for name, pin in sorted(signal.items()):
        entries = [index for index, (_, patterns) in enumerate(plan)
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        for index in entries:
            used[index] += 1
        if name in CORNER_PORTS:
            if any(plan[index][0] != "south" for index in entries):
                failures.append(f"lef: the pin plan puts {name} off the south edge")
            edge, span = "south", spans["south clock"]
        elif len(entries) == 1:
            edge = plan[entries[0]][0]
            span = spans[edge]
        else:
            failures.append(f"lef: pin {name} matches {len(entries)} entries of the pin plan")
            continue
        edges[edge] = edges.get(edge, 0) + 1
        if len(pin["shapes"]) != 1:
            failures.append(f"lef: pin {name} has {len(pin['shapes'])} shapes, expected 1")
        for shape in pin["shapes"]:
            touching = pin_edge(shape, width, height)
            if [found for found, _ in touching] != [edge]:
                failures.append(f"lef: pin {name} at {shape[1:]} lies on {[found for found, _ in touching] or 'no edge'},"
                                f" plan {edge}")
                continue
            position = touching[0][1]
            if not span[0] - EPSILON <= position <= span[1] + EPSILON:
                failures.append(f"lef: pin {name} at {position:.3f} um on the {edge} edge, plan {span[0]:.3f}"
                                f" to {span[1]:.3f}")
            if shape[0] != layers[edge]:
                failures.append(f"lef: pin {name} on {shape[0]}, plan {layers[edge]} on the {edge} edge")
    for (edge, patterns), count in zip(plan, used):
        if count == 0:
            failures.append(f"lef: no pin for {' '.join(patterns)} ({edge})")
    for port in sorted(set(port_names) ^ set(pins)):
        where = "Liberty" if port in port_names else "LEF"
        failures.append(f"lef: port {port} only in the {where}")

    # supply straps
    supply_layer = config.get("TOP_SUPPLY_LAYER")
    supplies = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"lef: no {use} pin {net}")
            continue
        straps = [shape for shape in pin["shapes"] if shape[0] == supply_layer and shape[4] - shape[2] > shape[3] - shape[1]]
        if len(straps) != len(pin["shapes"]):
            failures.append(f"lef: {net} has {len(pin['shapes']) - len(straps)} shapes that are not vertical "
                            f"{supply_layer} straps")
        supplies.append(f"{net} {len(straps)} straps on {supply_layer}")

    summary = (f"lef: {len(signal)} signal pins, "
               + ", ".join(f"{edge} {count} on {layers[edge]}" for edge, count in sorted(edges.items()))
               + f"; {', '.join(supplies)}; die {width} x {height} um")
    return summary, failures


# Liberty

def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        node = {"name": name, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] != ";" and tokens[position] != "}":
                    value.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][key] = " ".join(value)
            elif tokens[position] == "(":
                values = []
                position += 1
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"][key] = values
            else:
                raise Failure(f"{path}: cannot read the Liberty near '{key} {tokens[position]}'")
        raise Failure(f"{path}: Liberty ends inside group {name}")

    if tokens[:2] != ["library", "("]:
        raise Failure(f"{path}: not a Liberty library")
    position = 2
    name = tokens[position].strip('"')
    position += 3
    return group("library", [name])


def numbers(values, path):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise Failure(f"{path}: table values {values} are not numeric")


def read_liberty(path):
    if not Path(path).is_file():
        raise Failure(f"{path} not found")
    library = liberty_groups(Path(path).read_text(), path)
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected 1")
    if library["attrs"].get("time_unit") != "1ps":
        raise Failure(f"{path}: time unit {library['attrs'].get('time_unit')}, expected 1ps")
    pins = {}
    stack = list(cells[0]["groups"])
    while stack:
        group = stack.pop()
        if group["name"] == "bus":
            stack.extend(group["groups"])
        elif group["name"] == "pin":
            arcs = {}
            for timing in group["groups"]:
                if timing["name"] != "timing":
                    continue
                kind = timing["attrs"].get("timing_type")
                related = timing["attrs"].get("related_pin", "")
                for table in timing["groups"]:
                    if table["name"] not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        continue
                    direction = "rise" if "rise" in table["name"] else "fall"
                    values = numbers(table["attrs"].get("values", []), path)
                    index = numbers(table["attrs"].get("index_1", []), path)
                    if not values or (index and len(index) != len(values)) or (not index and len(values) != 1):
                        raise Failure(f"{path}: pin {group['args'][0]}: table {table['name']} cannot be read")
                    if (kind, related, direction) in arcs:
                        raise Failure(f"{path}: pin {group['args'][0]}: two {kind} {direction} arcs from '{related}'")
                    arcs[(kind, related, direction)] = (index, values)
            pins[group["args"][0]] = {"direction": group["attrs"].get("direction"), "arcs": arcs}
    return pins


def lookup(table, load):
    index, values = table
    if not index:
        return values[0]
    if load <= index[0]:
        lower = 0
    elif load >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (load - x0) / (x1 - x0)


# OpenSTA on the routed netlist
# Each sampled input gets an input delay of 0 at the ideal clock edge, as write_timing_model
# uses, so its setup arc is the period less the setup slack and its hold arc the negated
# hold slack. The load goes on before the first timing update, because a later set_load
# on an annotated net is not seen.

STA_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
read_spef {spef}

create_clock -name clk -period {clk_period} [get_ports clk]
create_clock -name pclk -period {pclk_period} [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set clock_ports [get_ports {{clk pclk}}]
set data_inputs [lmap port [all_inputs] {{ if {{[get_full_name $port] in {{clk pclk}}}} continue; set port }}]
set_input_transition 0 $clock_ports
set_input_transition {slew} $data_inputs
set_load {load} [all_outputs]
{delays}

report_parasitic_annotation

proc worst {{args}} {{
    set ends [find_timing_paths {{*}}$args -group_path_count 1]
    if {{![llength $ends]}} {{ return none }}
    return [get_property [lindex $ends 0] slack]
}}
{queries}
foreach clock {{clk pclk}} {{
    puts "latency $clock"
    report_clock_latency -clock $clock -digits 3
}}
puts "done"
"""


def run_sta(args, corner, work):
    lib_dir = Path(args.lib_dir) / corner
    libs = sorted(lib_dir.glob("*.lib")) + [Path(lib) for lib in args.sram_libs]
    if not libs or not all(lib.is_file() for lib in libs):
        raise Failure(f"libraries for {corner} missing in {lib_dir} or {args.sram_libs}")
    delays, queries = [], []
    for clock in PERIODS:
        inputs = " ".join(INPUTS[clock])
        outputs = " ".join(OUTPUTS[clock])
        delays.append(f"set_input_delay 0 -clock {clock} [get_ports {{{inputs}}}]")
        delays.append(f"set_output_delay 0 -clock {clock} [get_ports {{{outputs}}}]")
        for port in INPUTS[clock]:
            for edge in ("rise", "fall"):
                for check, delay in (("setup", "max"), ("hold", "min")):
                    queries.append(f'puts "{check} {{{port}}} {clock} {edge} [worst -{edge}_from [get_ports {{{port}}}]'
                                   f' -to [get_clocks {clock}] -path_delay {delay}]"')
        for port in OUTPUTS[clock]:
            for edge in ("rise", "fall"):
                queries.append(f'puts "output {{{port}}} {clock} {edge} [worst -from [get_clocks {clock}]'
                               f' -{edge}_to [get_ports {{{port}}}] -path_delay max]"')
    script = STA_SCRIPT.format(libs=" ".join(str(lib) for lib in libs), netlist=args.netlist, spef=args.spef,
                               design=args.design, clk_period=PERIODS["clk"], pclk_period=PERIODS["pclk"],
                               slew=args.slew[corner], load=args.load, delays="\n".join(delays),
                               queries="\n".join(queries))
    script_path = work / f"sta_{corner}.tcl"
    log_path = work / f"sta_{corner}.log"
    script_path.write_text(script)
    try:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 str(script_path)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"sta at {corner} did not end within {args.timeout} s")
    except OSError as error:
        raise Failure(f"sta cannot run: {error}")
    log_path.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or "done" not in lines:
        raise Failure(f"sta at {corner} failed (exit {result.returncode}), see {log_path}: {errors[:3]}")
    return lines, log_path


def parse_sta(lines, log_path):
    measured = {}
    clock = edge = None
    for line in lines:
        if line.startswith("latency "):
            clock = line.split()[1]
            continue
        match = re.match(r"^(rise|fall) -> (rise|fall)$", line.strip())
        if match:
            edge = match.group(1)
            continue
        match = re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency$", line)
        if match and clock and edge:
            measured[("min_clock_tree_path", clock, edge)] = float(match.group(1))
            measured[("max_clock_tree_path", clock, edge)] = float(match.group(2))
            continue
        words = line.split()
        if len(words) == 5 and words[0] in ("setup", "hold", "output"):
            kind, port, arc_clock, edge, slack = words
            port = port.strip("{}")
            if slack == "none":
                measured[(kind, port, arc_clock, edge)] = None
                continue
            try:
                slack = float(slack)
            except ValueError:
                raise Failure(f"{log_path}: cannot read '{line}'")
            period = PERIODS[arc_clock]
            measured[(kind, port, arc_clock, edge)] = {"setup": period - slack, "hold": -slack,
                                                       "output": period - slack}[kind]
    return measured


def check_timing(args, corner, work):
    label = CORNERS[corner]
    liberty_path = args.liberty[corner]
    pins = read_liberty(liberty_path)
    lines, log_path = run_sta(args, corner, work)
    measured = parse_sta(lines, log_path)
    failures, rows = [], []
    for clock in PERIODS:
        for kind, ports in (("setup", INPUTS[clock]), ("hold", INPUTS[clock]), ("output", OUTPUTS[clock])):
            timing_type = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[kind]
            tolerance = args.check_tolerance if kind != "output" else args.output_tolerance
            for port in ports:
                for edge in ("rise", "fall"):
                    key = (kind, port, clock, edge)
                    if key not in measured:
                        failures.append(f"{label}: sta gave no {kind} figure for {port} ({edge})")
                        continue
                    pin = pins.get(port)
                    arc = pin["arcs"].get((timing_type, clock, edge)) if pin else None
                    if arc is None or measured[key] is None:
                        failures.append(f"{label}: {kind} {port} {edge} to {clock}: Liberty "
                                        f"{'none' if arc is None else 'has an arc'}, sta "
                                        f"{'no path' if measured[key] is None else 'has a path'}")
                        continue
                    model = lookup(arc, args.load)
                    difference = model - measured[key]
                    verdict = "ok" if abs(difference) <= tolerance else "MISMATCH"
                    rows.append(f"  {label} {kind:<6} {port:<16} {edge:<4} {clock:<4} liberty {model:9.2f}"
                                f"  sta {measured[key]:9.2f}  diff {difference:+7.2f}  {verdict}")
                    if verdict != "ok":
                        failures.append(f"{label}: {kind} {port} {edge}: Liberty {model:.2f} ps, sta "
                                        f"{measured[key]:.2f} ps, off by {difference:+.2f} ps (tolerance "
                                        f"{tolerance} ps)")
    for clock in PERIODS:
        pin = pins.get(clock, {"arcs": {}})
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for edge in ("rise", "fall"):
                arc = pin["arcs"].get((kind, "", edge))
                figure = measured.get((kind, clock, edge))
                if arc is None or figure is None:
                    failures.append(f"{label}: {kind} {clock} {edge}: Liberty {'none' if arc is None else 'has it'},"
                                    f" sta {'none' if figure is None else 'has it'}")
                    continue
                model = arc[1][0]
                difference = model - figure
                verdict = "ok" if abs(difference) <= args.check_tolerance else "MISMATCH"
                rows.append(f"  {label} {kind[:3]:<6} {clock:<16} {edge:<4} tree liberty {model:9.2f}  sta {figure:9.2f}"
                            f"  diff {difference:+7.2f}  {verdict}")
                if verdict != "ok":
                    failures.append(f"{label}: {kind} {clock} {edge}: Liberty {model:.2f} ps, sta {figure:.2f} ps, "
                                    f"off by {difference:+.2f} ps (tolerance {args.check_tolerance} ps)")
    return pins, rows, failures


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off LEF and Liberty views with the pin plan "
                                                 "and with OpenSTA on the routed netlist.")
    parser.add_argument("--views", required=True, help="folder with lfr.lef, lfr_slow.lib and lfr_fast.lib")
    parser.add_argument("--lef", help="LEF to check in place of the one in --views")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty to check in place of the one in --views")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib-dir", required=True, help="cell libraries, in slow/ and fast/")
    parser.add_argument("--sram-libs", nargs="+", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pins.tcl")
    parser.add_argument("--design", default="lfr")
    parser.add_argument("--slew", default="slow=22,fast=11",
                        help="data input slew in ps at each corner, as flow/views.tcl sets it")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--check-tolerance", type=float, default=1.0, help="setup, hold and insertion, ps")
    parser.add_argument("--output-tolerance", type=float, default=5.0, help="clock to output, ps")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="folder for the STA scripts and logs")
    parser.add_argument("--parts", default="lef,timing", help="lef, timing or both")
    parser.add_argument("--corners", default="slow,fast", help="corners for the timing part")
    args = parser.parse_args()

    views = Path(args.views)
    args.lef = args.lef or str(views / f"{args.design}.lef")
    liberty = {corner: str(views / f"{args.design}_{corner}.lib") for corner in CORNERS}
    for item in args.liberty:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--liberty {item}: expected slow=FILE or fast=FILE")
        liberty[corner] = path
    args.liberty = liberty
    try:
        args.slew = {corner: float(value) for corner, value in (item.split("=") for item in args.slew.split(","))}
    except ValueError:
        parser.error(f"--slew {args.slew}: expected slow=PS,fast=PS")
    if set(args.slew) != set(CORNERS):
        parser.error("--slew needs a value for slow and fast")

    args.parts = args.parts.split(",")
    args.corners = args.corners.split(",")
    if not set(args.parts) <= {"lef", "timing"} or not set(args.corners) <= set(CORNERS) or not args.corners:
        parser.error("--parts takes lef and timing, --corners slow and fast")

    failures = []
    try:
        config = read_config(args.config)
        for path in [args.lef, args.pins] + ([args.netlist, args.spef] if "timing" in args.parts else []):
            if not Path(path).is_file():
                raise Failure(f"{path} not found")
        work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="check_views_"))
        work.mkdir(parents=True, exist_ok=True)
        ports = None
        for corner in CORNERS:
            if "timing" in args.parts and corner in args.corners:
                pins, rows, corner_failures = check_timing(args, corner, work)
                print(f"liberty {CORNERS[corner]}: {args.liberty[corner]}")
                print("\n".join(rows))
                failures += corner_failures
            else:
                pins = read_liberty(args.liberty[corner])
            names = set(pins)
            if ports is not None and names != ports:
                failures.append(f"liberty: the ports differ between corners: {sorted(names ^ ports)}")
            ports = names
        if "lef" in args.parts:
            summary, lef_failures = check_lef(args, config, ports)
            print(summary)
            failures += lef_failures
    except Failure as error:
        failures.append(f"cannot check: {error}")
    except (OSError, IndexError, KeyError) as error:
        failures.append(f"cannot check: {type(error).__name__} {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    checked = []
    if "lef" in args.parts:
        checked.append("LEF pins on the plan")
    if "timing" in args.parts:
        checked.append(f"sampled arcs and clock insertion at {' and '.join(CORNERS[corner] for corner in args.corners)}"
                       f" within {args.check_tolerance} ps (setup, hold, insertion) and {args.output_tolerance} ps"
                       " (clock to output)")
    if failures:
        print(f"views FAIL: {len(failures)} finding(s); checked {', '.join(checked)}")
        return 1
    print(f"views PASS: {', '.join(checked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
