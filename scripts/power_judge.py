#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

WINDOWS = ("full", "quarter", "idle")
LIMITS = {"quarter": 0.40, "idle": 0.15}
# full-load standard-cell power at TT, 8% below release 1.0's 25.721 mW at 1.0 GHz because
# the chip pays it four times, and scaled by the clock for the 1.2 GHz grade
FULL_LIMIT_MW = 28.4
FIGURES = {"full": ("full_start_ns", "full_end_ns"), "quarter": ("quarter_start_ns", "quarter_end_ns"),
           "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock")
MIN_ANNOTATED = 0.95


class CannotRun(Exception):
    pass


def figures(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    found = {}
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def bench_window(path, window):
    found = figures(path)
    start, end = FIGURES[window]
    lost = [name for name in (start, end) if name not in found]
    if lost:
        raise CannotRun(f"{path} prints no FIGURE {' or '.join(lost)}")
    if found[end] <= found[start]:
        raise CannotRun(f"{path}: {end} {found[end]} is not after {start} {found[start]}")
    return found[start], found[end]


def read_window(folder, window):
    path = folder / "window.txt"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    words = path.read_text().split()
    if len(words) != 3 or words[2] not in ("bench", "chosen"):
        raise CannotRun(f"{path} should hold: from_ns to_ns bench|chosen")
    start, end, origin = float(words[0]), float(words[1]), words[2]
    if origin == "bench" and (start, end) != bench_window(folder / "rtl.log", window):
        raise CannotRun(f"{path} does not hold the {window} window that the bench printed")
    if end <= start:
        raise CannotRun(f"{path}: the window ends before it starts")
    return start, end, origin


def check_gate_run(folder):
    log = folder / "gl.log"
    if not log.is_file():
        raise CannotRun(f"{log} is missing")
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    if "BENCH FAIL" in text or any(line.startswith("ERROR") for line in lines) or "BENCH PASS" not in text:
        raise CannotRun(f"the gate-level run in {folder} did not pass the bench")
    rtl, gate = figures(folder / "rtl.log"), figures(log)
    if rtl != gate:
        changed = sorted(name for name in rtl.keys() | gate.keys() if rtl.get(name) != gate.get(name))
        raise CannotRun(f"the gate-level run in {folder} prints other figures than the RTL: {', '.join(changed)}")


def annotation(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or "unannotated" not in counts:
        raise CannotRun(f"{path} has no saif and unannotated counts")
    total = sum(counts.values())
    return counts["saif"] / total if total else 0.0


def power(path):
    """Standard-cell and macro power in mW."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    try:
        groups = json.loads(path.read_text())
        cells = {kind: sum(groups[group][kind] for group in GROUPS) * 1e3 for kind in ("internal", "switching", "leakage")}
        cells["clock"] = (groups["Clock"]["internal"] + groups["Clock"]["switching"]) * 1e3
        macro = groups["Macro"]["total"] * 1e3
        total = groups["Total"]["total"] * 1e3
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} is not a power report with groups: {error}")
    cells["total"] = cells["internal"] + cells["switching"] + cells["leakage"]
    cells["rest"] = cells["total"] - cells["clock"] - cells["leakage"]
    if abs(total - cells["total"] - macro - groups["Pad"]["total"] * 1e3) > 1e-3 * max(total, 1e-9):
        raise CannotRun(f"{path}: the groups do not add up to the total")
    return cells, macro


def verdict(args):
    out = Path(args.dir)
    rows, failures = {}, []
    for window in WINDOWS:
        folder = out / window
        start, end, origin = read_window(folder, window)
        check_gate_run(folder)
        share = annotation(folder / f"annotation_{args.corner}.txt")
        if share < MIN_ANNOTATED:
            raise CannotRun(f"{window}: only {100 * share:.1f}% of the pins have activity from the run, "
                            f"{100 * MIN_ANNOTATED:.0f}% needed")
        cells, macro = power(folder / f"power_{args.corner}.json")
        informed = {corner: power(folder / f"power_{corner}.json") for corner in args.info}
        rows[window] = dict(start=start, end=end, origin=origin, share=share, cells=cells, macro=macro, informed=informed)

    full = rows["full"]["cells"]["total"]
    if full <= 0:
        raise CannotRun("full-load standard-cell power is not above zero")

    print(f"power at {args.corner}, standard cells with the clock tree, SRAM macros apart (mW)")
    print(f"{'window':8} {'from_ns':>10} {'to_ns':>10} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'cells':>9} {'ratio':>7} {'sram':>8} {'annotated':>9}")
    for window, row in rows.items():
        cells = row["cells"]
        ratio = cells["total"] / full
        row["ratio"] = ratio
        print(f"{window:8} {row['start']:10.1f} {row['end']:10.1f} {cells['internal']:9.3f} {cells['switching']:9.3f} "
              f"{cells['leakage']:9.4f} {cells['total']:9.3f} {100 * ratio:6.1f}% {row['macro']:8.3f} {100 * row['share']:8.1f}%")
    print(f"split of standard-cell power at {args.corner} (mW): clock tree (clock group, internal and switching), "
          f"leakage, rest")
    print(f"{'window':8} {'clock':>9} {'leakage':>9} {'rest':>9} {'cells':>9}")
    for window, row in rows.items():
        cells = row["cells"]
        print(f"{window:8} {cells['clock']:9.3f} {cells['leakage']:9.4f} {cells['rest']:9.3f} {cells['total']:9.3f}")
    for corner in args.info:
        print(f"for information, at {corner}: " + ", ".join(
            f"{window} {row['informed'][corner][0]['total']:.3f} mW (sram {row['informed'][corner][1]:.3f})"
            for window, row in rows.items()))
    for window, row in rows.items():
        if row["origin"] == "chosen":
            print(f"note: the {window} window was chosen for this run, not printed by the bench")

    state = "PASS" if full <= FULL_LIMIT_MW else "FAIL"
    print(f"{state} full {full:.3f} mW (limit {FULL_LIMIT_MW} mW)")
    if state == "FAIL":
        failures.append("full")
    for window, limit in LIMITS.items():
        ratio = rows[window]["ratio"]
        state = "PASS" if ratio <= limit else "FAIL"
        print(f"{state} {window}/full {100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
        if state == "FAIL":
            failures.append(window)
    if args.summary:
        summary = {window: {key: value for key, value in row.items() if key != "informed"} for window, row in rows.items()}
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if failures else 0


def window(args):
    start, end = bench_window(Path(args.log), args.name)
    print(f"{start:.2f} {end:.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("window")
    one.add_argument("--log", required=True)
    one.add_argument("--name", required=True, choices=WINDOWS)
    two = sub.add_parser("verdict")
    two.add_argument("--dir", required=True)
    two.add_argument("--corner", default="tt")
    two.add_argument("--info", nargs="*", default=["ss"])
    two.add_argument("--summary")
    args = parser.parse_args()
    try:
        sys.exit({"window": window, "verdict": verdict}[args.command](args))
    except CannotRun as error:
        print(f"CANNOT RUN the power check: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
