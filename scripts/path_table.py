#!/usr/bin/env python3
"""Table of the worst timing paths from a full report_checks listing with input pins."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def unit(name):
    parts = [part for part in re.split(r"\.(?![^\[]*\])", name) if part]
    if len(parts) == 1:
        return "port" if "/" not in name else "top"
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and slack):
            sys.exit(f"FAIL unreadable path from {start.group(1)}")
        data = block.split("data arrival time")[0]
        data = data.split("clock network delay")[-1]
        cell = wire = 0.0
        depth = 0
        cells = []
        launched = False
        for line in data.splitlines():
            point = POINT.match(line)
            if not point:
                continue
            delay = float(point.group(1))
            pin = point.group(3)
            kind = point.group(4)
            if kind in ("in", "out"):
                if kind == "out":
                    wire += delay
                continue
            pin_name = pin.rsplit("/", 1)[-1]
            if pin_name in OUTPUT_PINS:
                if launched:
                    depth += 1
                cell += delay
                cells.append(kind)
                launched = True
            elif launched:
                wire += delay
        paths.append({
            "slack": float(slack.group(1)),
            "start": start.group(1), "end": end.group(1),
            "depth": depth, "cell": cell, "wire": wire, "cells": cells,
        })
    if not paths:
        sys.exit("FAIL no path in the report")
    return sorted(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    paths = parse(open(args.report).read())[:args.count]
    print(f"{'slack ps':>8}  {'start unit':<24} {'end unit':<24} {'depth':>5} {'cell ps':>8} {'wire ps':>8}  start -> end")
    for path in paths:
        print(f"{path['slack']:8.1f}  {unit(path['start']):<24} {unit(path['end']):<24} {path['depth']:5d} "
              f"{path['cell']:8.1f} {path['wire']:8.1f}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
