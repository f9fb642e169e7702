#!/usr/bin/env python3
"""Hold buffers of the final layout by path class, against the limit in the settings."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = ["scan", "scan_in", "sram", "register", "port", "undetermined"]


def read_limit(config):
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+HOLD_BUFFER_LIMIT\s*=\s*(\d+)\s*$", line)
        if match:
            return int(match.group(1))
    raise ValueError(f"{config} sets no HOLD_BUFFER_LIMIT")


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["class", "buffers"]:
        raise ValueError(f"{path}: no class table")
    counts = {}
    undetermined = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "undetermined" and not fields[1].isdigit():
            undetermined.append(fields[1])
        elif len(fields) == 2 and fields[0] in CLASSES + ["total"] and fields[1].isdigit():
            if fields[0] in counts:
                raise ValueError(f"{path}:{number}: {fields[0]} given twice")
            counts[fields[0]] = int(fields[1])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    missing = [name for name in CLASSES + ["total"] if name not in counts]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return counts, undetermined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="hold_buffers.txt of the final stage")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    args = parser.parse_args()

    try:
        limit = read_limit(args.config)
        counts, undetermined = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run the hold buffer check: {error}")
        return 1

    failures = []
    total = sum(counts[name] for name in CLASSES)
    if total != counts["total"]:
        failures.append(f"the classes add up to {total}, the report's total is {counts['total']}")
    if counts["undetermined"] or undetermined:
        names = ", ".join(undetermined[:10])
        failures.append(f"{counts['undetermined']} hold buffers of no class: {names}")
    if counts["total"] > limit:
        failures.append(f"{counts['total']} hold buffers, more than the limit of {limit}")

    for name in CLASSES + ["total"]:
        print(f"{name:<14} {counts[name]:>8}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {counts['total']} hold buffers, limit {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
