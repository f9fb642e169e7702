#!/usr/bin/env python3
"""Floorplan rules of lfr that sign-off does not judge."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.01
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


def check(floorplan, placed, config, routed=False):
    checker = Checker()
    core = placed["core"]
    die = placed["die"]
    zone_boxes = zones(config, core)

    # The outline is sized for 54% from a release's netlist and then fixed in CORE_SIZE, so
    # the core must be that one. Utilization may fall below 54% as cell area is recovered.
    width, height = (float(value) for value in config["CORE_SIZE"].split())
    checker.expect(abs(core[2] - core[0] - width) <= TOLERANCE and abs(core[3] - core[1] - height) <= TOLERANCE,
                   "core outline", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um is not the frozen {width} x {height} um")
    utilization = floorplan["utilization"]
    checker.expect(utilization <= 60.0, "core utilization at floorplan", f"{utilization:.1f}% is over 60%")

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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", default="build/lfr/reports", help="folder with floorplan.json and place.json")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true",
                        help="place.json comes from a routed database, such as an ECO's")
    args = parser.parse_args()

    reports = Path(args.reports)
    try:
        floorplan = json.loads((reports / "floorplan.json").read_text())
        placed = json.loads((reports / "place.json").read_text())
        config = read_config(args.config)
        checker = check(floorplan, placed, config, args.routed)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: cannot run the floorplan check: {error!r}")
        print("0 passed, 1 failed")
        return 1

    for failure in checker.failures:
        print(f"FAIL: {failure}")
    print(f"{checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
