#!/usr/bin/env python3
"""Writes the broken copies of the legal floorplan that the floorplan check must fail.

tests/flow/legal holds outline.json, floorplan.json and place.json as the flow wrote
them. Each case below changes one thing in a copy of them. Run from the project root:
python3 tests/flow/make_cases.py
"""

import copy
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent


def macro(report, name):
    return next(entry for entry in report["macros"] if entry["name"] == name)


def wrong_orientation(outline, floorplan, placed):
    for report in (floorplan, placed):
        entry = macro(report, "u_upsample.u_ram_y.u_macro")
        entry["orient"] = "MY"
        entry["pin_edge"] = "east"


def abutted(outline, floorplan, placed):
    # the upper smoothing SRAMs sit directly on the one below, without the halo
    for report in (floorplan, placed):
        column = sorted((entry for entry in report["macros"] if "u_smooth.u_ram_" in entry["name"]),
                        key=lambda entry: entry["box"][1])
        for lower, upper in zip(column, column[1:]):
            height = upper["box"][3] - upper["box"][1]
            upper["box"][1] = lower["box"][3]
            upper["box"][3] = round(lower["box"][3] + height, 3)


def grow(reports, width, height):
    for report in reports:
        for key in ("core", "die"):
            box = report[key]
            box[2] = round(box[2] + width, 3)
            box[3] = round(box[3] + height, 3)


def wrong_outline(outline, floorplan, placed):
    # 20 columns and 20 rows more, over the die area goal
    grow((floorplan, placed), 20 * 0.432, 20 * 0.27)
    outline["core"] = [round(outline["core"][0] + 20 * 0.432, 3), round(outline["core"][1] + 20 * 0.27, 3)]


def wrong_ratio(outline, floorplan, placed):
    # release 2.0's way on this netlist: a core of 1.6 to 1 and the height in steps of 8 rows
    grow((floorplan, placed), -2 * 0.432, 7 * 0.27)
    outline["core"] = [round(outline["core"][0] - 2 * 0.432, 3), round(outline["core"][1] + 7 * 0.27, 3)]


def part_row(outline, floorplan, placed):
    grow((floorplan, placed), 0, 0.1)
    outline["core"][1] = round(outline["core"][1] + 0.1, 3)


def crowded(outline, floorplan, placed):
    # spares sized at three times the plan
    outline["spare_area"] = round(3 * outline["spare_area"], 3)


def spares_assumed(outline, floorplan, placed):
    outline["spare_plan"] = "assumed"


def pins_swapped(outline, floorplan, placed):
    # the first two lf_in ports on the west edge change places
    ports = sorted((port for port in placed["ports"] if port["name"].startswith("lf_in_")),
                   key=lambda port: port["box"][1])
    ports[0]["box"], ports[1]["box"] = ports[1]["box"], ports[0]["box"]


CASES = {"wrong_orientation": wrong_orientation, "abutted": abutted, "wrong_outline": wrong_outline,
         "wrong_ratio": wrong_ratio, "part_row": part_row, "crowded": crowded,
         "spares_assumed": spares_assumed, "pins_swapped": pins_swapped}
REPORTS = ("outline.json", "floorplan.json", "place.json")


def main():
    legal = [json.loads((HERE / "legal" / name).read_text()) for name in REPORTS]
    for case, change in CASES.items():
        reports = copy.deepcopy(legal)
        change(*reports)
        folder = HERE / case
        folder.mkdir(exist_ok=True)
        for name, report in zip(REPORTS, reports):
            (folder / name).write_text(json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    main()
