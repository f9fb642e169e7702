#!/usr/bin/env python3
"""Floorplan rules of lfr that sign-off does not judge."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.01
ROW_HEIGHT = 0.27
COLUMN_PITCH = 0.432
# two tracks of M4 and of M5
PIN_PITCH = 0.096
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# macro name pattern: zone, orientation and pin edge of the plan
MACROS = [
    ("*u_tilemap.u_ram.u_macro", "west", "MY", "east"),
    ("*u_smooth.u_ram_x.u_macro", "centre", "R0", "west"),
    ("*u_smooth.u_ram_y.u_macro", "centre", "R0", "west"),
    ("*u_smooth.u_ram_b.u_macro", "centre", "R0", "west"),
    ("*u_upsample.u_ram_x.u_macro", "east", "MY", "east"),
    ("*u_upsample.u_ram_y.u_macro", "east", "R0", "west"),
    ("*u_upsample.u_ram_b.u_macro", "east", "MY", "east"),
]

# port name pattern: edge, and the zone whose span the port must lie in
PORTS = [
    ("clk", "south", "west"),
    ("rst_n", "south", "west"),
    ("scan_*", "south", None),
    ("lf_in_*", "west", None),
    ("tf_in_*", "west", None),
    ("lf_out_*", "east", None),
    ("pv_out_*", "east", None),
    ("apb_*", "north", "north"),
    ("pclk", "north", "north"),
    ("presetn", "north", "north"),
]


def read_config(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*)$", line)
        if match and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0
        self.figures = {}

    def expect(self, condition, rule, detail=""):
        if condition:
            self.passes += 1
        else:
            self.failures.append(f"{rule}: {detail}" if detail else rule)


def zones(config, core):
    x0, y0, x1, y1 = core
    scale_x = (x1 - x0) / float(config["REFERENCE_WIDTH"])
    scale_y = (y1 - y0) / float(config["REFERENCE_HEIGHT"])
    found = {}
    for name in ("west", "centre", "east", "north"):
        left, right = (float(value) for value in config[f"ZONE_{name.upper()}"].split())
        bottom = 0.0
        top = float(config["REFERENCE_HEIGHT"])
        if name == "north":
            bottom = top - float(config["NORTH_DEPTH"])
        found[name] = (x0 + left * scale_x, y0 + bottom * scale_y, x0 + right * scale_x, y0 + top * scale_y)
    return found


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def side_line(box, side):
    return {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[side]


def side_span(box, side):
    return (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])


def subtract(spans, cover):
    left = []
    for low, high in spans:
        if cover[1] <= low + TOLERANCE or cover[0] >= high - TOLERANCE:
            left.append((low, high))
            continue
        if cover[0] > low + TOLERANCE:
            left.append((low, cover[0]))
        if cover[1] < high - TOLERANCE:
            left.append((cover[1], high))
    return left


def open_spans(box, side, others):
    """Parts of a macro side that no abutting macro or adjoining hard blockage covers."""
    line = side_line(box, side)
    spans = [side_span(box, side)]
    facing = {"west": "east", "east": "west", "south": "north", "north": "south"}[side]
    for other in others:
        if abs(side_line(other, facing) - line) <= TOLERANCE:
            spans = subtract(spans, side_span(other, side))
    return [span for span in spans if span[1] - span[0] > TOLERANCE]


def pin_channel(box, pin_edge, obstacles, core):
    """Free width in front of the pin edge, up to the next macro or the core edge."""
    low, high = box[1], box[3]
    if pin_edge == "east":
        width = core[2] - box[2]
        for other in obstacles:
            if other[1] < high - TOLERANCE and other[3] > low + TOLERANCE and other[0] >= box[2] - TOLERANCE:
                width = min(width, other[0] - box[2])
    else:
        width = box[0] - core[0]
        for other in obstacles:
            if other[1] < high - TOLERANCE and other[3] > low + TOLERANCE and other[2] <= box[0] + TOLERANCE:
                width = min(width, box[0] - other[2])
    return width


def port_edge(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check(floorplan, placed, outline, order, config, routed=False):
    checker = Checker()
    core = placed["core"]
    die = placed["die"]
    zone_boxes = zones(config, core)

    # outline, with the utilization counted as the floorplan stage sized it: cells at their
    # scan size, SRAMs and spare cells, without taps and end caps
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = die_width / die_height
    aspect = float(config["DIE_ASPECT"])
    checker.expect(abs(ratio - aspect) <= float(config["DIE_ASPECT_TOLERANCE"]) + 1e-9, "die ratio",
                   f"{die_width:.3f} / {die_height:.3f} um is {ratio:.4f}, planned {aspect} within {config['DIE_ASPECT_TOLERANCE']}")
    checker.expect(die_width > die_height, "long side east to west", f"{die_width:.3f} x {die_height:.3f} um")
    area_max = float(config["DIE_AREA_MAX"])
    checker.expect(die_width * die_height <= area_max, "die area", f"{die_width * die_height:.1f} um2 is over {area_max:.0f} um2")
    margin = float(config["CORE_MARGIN"])
    checker.expect(all(abs(value - margin) <= TOLERANCE for value in
                       (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])),
                   "core margin", f"core {core} in die {die}, {margin} um each side")
    for name, length, step in (("height", core_height, ROW_HEIGHT), ("width", core_width, COLUMN_PITCH)):
        count = length / step
        checker.expect(abs(count - round(count)) * step <= 0.0005, f"core {name} in whole steps of {step} um",
                       f"{length:.3f} um is {count:.3f} steps")
    for key in ("core", "die"):
        checker.expect(floorplan[key] == placed[key], f"{key} at placement as at floorplan", f"{floorplan[key]} and {placed[key]}")
    if config.get("CORE_SIZE"):
        width, height = (float(value) for value in config["CORE_SIZE"].split())
        checker.expect(abs(core_width - width) <= TOLERANCE and abs(core_height - height) <= TOLERANCE,
                       "core outline", f"{core_width:.3f} x {core_height:.3f} um is not CORE_SIZE {width} x {height} um")

    sized = outline["cell_area"] + outline["scan_growth"]
    checker.expect(abs(outline["sram_area"] - floorplan["macro_area"]) <= 0.01, "SRAM area as sized",
                   f"{outline['sram_area']:.2f} um2 sized, {floorplan['macro_area']:.2f} um2 placed")
    # after the scan swap the database holds the sized cells plus taps and end caps
    taps = floorplan["cell_area"] - sized
    checker.expect(0 <= taps <= 0.01 * core_width * core_height, "cell area as sized",
                   f"{floorplan['cell_area']:.2f} um2 in the database, {sized:.2f} um2 sized")
    checker.expect([round(value, 3) for value in outline["core"]] == [round(core_width, 3), round(core_height, 3)],
                   "core as sized", f"{outline['core']} sized, {core_width:.3f} x {core_height:.3f} um built")
    checker.expect(outline["spare_plan"] == "flow/spare_plan.tcl", "spare area from the spare plan",
                   f"{outline['spare_area']:.1f} um2 from {outline['spare_plan']}")
    utilization = 100 * (sized + floorplan["macro_area"] + outline["spare_area"]) / (core_width * core_height)
    low, high = float(config["CORE_UTILIZATION"]), float(config["CORE_UTILIZATION_MAX"])
    checker.expect(low <= utilization <= high, "utilization at floorplan",
                   f"{utilization:.2f}% is outside {low} to {high}%")
    checker.figures.update({"die": f"{die_width:.3f} x {die_height:.3f} um", "die ratio": f"{ratio:.4f}",
                            "die area": f"{die_width * die_height:.1f} um2", "utilization": f"{utilization:.2f}%"})

    limit = float(config["ZONE_DENSITY_MAX"])
    for zone in placed["zones"]:
        checker.expect(zone["density"] <= limit, f"density of zone {zone['name']}",
                       f"{zone['density']:.1f}% is over {limit:.0f}%")

    macros = placed["macros"]
    boxes = [macro["box"] for macro in macros]
    blockages = [blockage["box"] for blockage in placed["blockages"] if not blockage["soft"]]
    channel_min = float(config["PIN_CHANNEL_MIN"])
    for pattern, zone, orient, pin_edge in MACROS:
        matches = [macro for macro in macros if fnmatch.fnmatchcase(macro["name"], pattern)]
        checker.expect(len(matches) == 1, f"macro {pattern}", f"{len(matches)} instances match")
        for macro in matches:
            name = macro["name"]
            box = macro["box"]
            checker.expect(inside(box, zone_boxes[zone]), f"{name} in zone {zone}", f"box {box}")
            checker.expect(abs(box[1] - core[1]) <= TOLERANCE or zone == "centre",
                           f"{name} on the south edge", f"y {box[1]:.3f}")
            checker.expect(macro["orient"] == orient, f"{name} orientation", f"{macro['orient']}, planned {orient}")
            checker.expect(macro["pin_edge"] == pin_edge, f"{name} pin edge", f"{macro['pin_edge']}, planned {pin_edge}")
            others = [other for other in boxes if other != box]
            width = pin_channel(box, macro["pin_edge"], others, core)
            checker.expect(width >= channel_min - TOLERANCE, f"{name} pin channel",
                           f"{width:.2f} um, at least {channel_min:.0f} um")
            for side in ("west", "east", "south", "north"):
                if side == macro["pin_edge"]:
                    continue
                if abs(side_line(box, side) - side_line(core, side)) <= TOLERANCE:
                    continue
                left = open_spans(box, side, others + blockages)
                checker.expect(not left, f"{name} {side} side",
                               "neither abuts the core edge or a macro nor carries a hard blockage")

    smooth = sorted((macro["box"] for macro in macros if fnmatch.fnmatchcase(macro["name"], "*u_smooth.u_ram_*")),
                    key=lambda box: box[1])
    if smooth:
        checker.expect(abs(smooth[0][1] - core[1]) <= TOLERANCE, "smoothing column starts at the south edge")
        # one halo between stacked macros, where the upper macro's lowest pin wire needs room
        halo = float(config["MACRO_HALO"])
        for lower, upper in zip(smooth, smooth[1:]):
            checker.expect(abs(lower[0] - upper[0]) <= TOLERANCE and abs(upper[1] - lower[3] - halo) <= TOLERANCE,
                           "smoothing SRAMs stack in one column, one halo apart", f"{lower} below {upper}")

    for port in placed["ports"]:
        for pattern, edge, zone in PORTS:
            if not fnmatch.fnmatchcase(port["name"], pattern):
                continue
            found = port_edge(port["box"], die)
            checker.expect(found == edge, f"port {port['name']} edge", f"{found}, planned {edge}")
            if zone:
                span = zone_boxes[zone]
                checker.expect(span[0] - TOLERANCE <= port["box"][0] and port["box"][2] <= span[2] + TOLERANCE,
                               f"port {port['name']} within zone {zone}", f"x {port['box'][0]:.2f}")
            break
        else:
            checker.expect(port["signal"] in ("POWER", "GROUND"), f"port {port['name']}", "has no planned edge")

    # order along each edge from its south or west end, as the chip routes to the ports
    signal = {port["name"]: port for port in placed["ports"] if port["signal"] not in ("POWER", "GROUND")}
    listed = [name for _, name in order]
    missing = sorted(set(signal) - set(listed))
    extra = sorted(set(listed) - set(signal))
    checker.expect(not missing and not extra, "ports as in the pin order",
                   f"missing from it {missing[:3]}, not ports {extra[:3]}")
    for edge in ("west", "east", "south", "north"):
        along = []
        for name in (name for entry, name in order if entry == edge and name in signal):
            box = signal[name]["box"]
            along.append(((box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2, name))
        swapped = [f"{second} at {b:.3f} before {first} at {a:.3f}" for (a, first), (b, second) in zip(along, along[1:]) if b <= a]
        checker.expect(not swapped, f"{edge} ports in the pin order", "; ".join(swapped[:3]))
        positions = sorted(position for position, _ in along)
        gaps = [upper - lower for lower, upper in zip(positions, positions[1:])]
        checker.expect(not gaps or min(gaps) >= PIN_PITCH - 0.0005, f"{edge} port pitch",
                       f"{min(gaps or [0]):.3f} um, at least {PIN_PITCH} um")

    checker.expect(config.get("ROUTING_LAYERS") == "M1-M7", "routing layers in the settings",
                   config.get("ROUTING_LAYERS", "unset"))
    # a routed database keeps the signal layers of the routing stages, with M1 left to the pins
    layers = config.get("SIGNAL_ROUTE_LAYERS", "unset").split("-") if routed else ["M1", "M7"]
    checker.expect(placed["routing_layers"] == layers, "routing layers in the database",
                   "-".join(placed["routing_layers"]))
    above = [layer for layer in placed["supply_layers"] if LAYERS.index(layer) > LAYERS.index("M7")]
    checker.expect(not above, "no supply wiring above M7", ", ".join(above))

    if "plain_flops" in placed:
        checker.expect(placed["plain_flops"] == 0, "every flop has its scan twin", f"{placed['plain_flops']} left")
    return checker


def read_order(path):
    order = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("west", "east", "south", "north"):
            raise ValueError(f"{path} line {number}: {line!r}")
        order.append((fields[0], fields[1]))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", default="build/lfr/reports",
                        help="folder with outline.json, floorplan.json and place.json")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true",
                        help="place.json comes from a routed database, such as an ECO's")
    args = parser.parse_args()

    reports = Path(args.reports)
    try:
        floorplan = json.loads((reports / "floorplan.json").read_text())
        placed = json.loads((reports / "place.json").read_text())
        outline = json.loads((reports / "outline.json").read_text())
        order = read_order(args.pin_order)
        config = read_config(args.config)
        checker = check(floorplan, placed, outline, order, config, args.routed)
    except (OSError, KeyError, ValueError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL: cannot run the floorplan check: {error!r}")
        print("0 passed, 1 failed")
        return 1

    for name, value in checker.figures.items():
        print(f"{name}: {value}")
    for failure in checker.failures:
        print(f"FAIL: {failure}")
    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
