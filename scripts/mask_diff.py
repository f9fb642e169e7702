"""Drawn geometry of two GDS files compared layer by layer, as a mask shop would see it.

Each drawing layer is flattened and merged in both files and the two are XORed. The run fails
when a layer named in --frozen differs, or when either file lacks the top cell.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError:
    import pya as db


def layer_names(properties):
    names = {}
    for entry in tree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        words = name.split()
        if match and len(words) >= 4:
            names[(int(match.group(1)), int(match.group(2)))] = words[3]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--properties", required=True, help="KLayout layer properties that name the layers")
    parser.add_argument("--frozen", nargs="+", required=True, help="layer names that must not differ")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    names = layer_names(arguments.properties)
    unknown = sorted(set(arguments.frozen) - set(names.values()))
    if unknown:
        sys.exit(f"mask_diff: no layer named {' '.join(unknown)} in {arguments.properties}")

    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"mask_diff: no cell {arguments.top} in {path}")
        layouts.append((layout, top))

    # drawing layers (datatype 0) of either file
    numbers = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0:
                numbers.add(info.layer)

    # one store for both files, so that the XOR runs on the shared cell hierarchy
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    failed = []
    print(f"{'layer':<8} {'gds':>6} {'base um2':>14} {'changed um2':>14} {'xor um2':>10} {'xor shapes':>10}")
    for number in sorted(numbers):
        name = names.get((number, 0), f"{number}/0")
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(number, 0)
            regions.append(db.Region(top.begin_shapes_rec(index), store).merged() if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        dbu = layouts[0][0].dbu
        areas = [region.area() * dbu * dbu for region in regions]
        changed_area = difference.area() * dbu * dbu
        count = difference.count()
        print(f"{name:<8} {number:>4}/0 {areas[0]:>14.3f} {areas[1]:>14.3f} {changed_area:>10.4f} {count:>10d}")
        if name in arguments.frozen and (count or changed_area):
            failed.append(name)

    missing = sorted(set(arguments.frozen) - {names.get((number, 0)) for number in numbers})
    if missing:
        print(f"frozen layers without shapes in either file: {' '.join(missing)}")
    if failed:
        print(f"mask_diff FAIL: {' '.join(failed)} differ")
        sys.exit(1)
    print(f"mask_diff PASS: {' '.join(arguments.frozen)} unchanged")


if __name__ == "__main__":
    main()
