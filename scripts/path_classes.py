#!/usr/bin/env python3
"""Worst path of each class of the speed grade's plan, with its cells by threshold voltage."""
import argparse
import os
import re
import sys

from path_table import parse, unit

CLASSES = ["sha_round", "ghash_reduction", "flag_stage", "m_axis_tready", "rst_n", "aes_lanes"]


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "other"


def row(name, path):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "other": 0}
    for master in path["cells"]:
        counts[flavour(master)] += 1
    return (f"{name:<16} {path['slack']:8.1f} {path['depth']:5d} {path['cell']:8.1f} {path['wire']:8.1f} "
            f"{counts['RVT']:4d} {counts['LVT']:4d} {counts['SLVT']:4d} {counts['other']:5d}  "
            f"{path['start']} -> {path['end']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="reports written by scripts/path_classes.tcl, PREFIX.CLASS and PREFIX.all")
    parser.add_argument("--others", type=int, default=8)
    args = parser.parse_args()
    print(f"{'class':<16} {'slack ps':>8} {'depth':>5} {'cell ps':>8} {'wire ps':>8} {'RVT':>4} {'LVT':>4} "
          f"{'SLVT':>4} {'other':>5}  start -> end")
    for name in CLASSES:
        report = f"{args.prefix}.{name}"
        if not os.path.exists(report):
            sys.exit(f"FAIL {report} is missing")
        print(row(name, parse(open(report).read())[0]))

    # worst ends outside those classes, one row for each pair of units
    seen = set()
    for path in parse(open(f"{args.prefix}.all").read()):
        pair = (unit(path["start"]), unit(path["end"]))
        if pair in seen:
            continue
        seen.add(pair)
        print(row(f"{pair[0]}>{pair[1]}"[:16], path))
        if len(seen) == args.others:
            break


if __name__ == "__main__":
    main()
