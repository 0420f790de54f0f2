#!/usr/bin/env python3
"""Cell pins per 7.2 um gcell in the top's channels, strips and column, from a placed DEF."""

import argparse
import re
import sys

GCELL = 7.2


def cell_pins(path):
    pins = {}
    master = None
    for line in open(path):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "MACRO":
            master = tokens[1]
            pins[master] = 0
        elif tokens[0] == "PIN" and master and tokens[1] not in ("VDD", "VSS"):
            pins[master] += 1
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lane-width", type=float, default=812.64)
    parser.add_argument("--rows", default="60:1625,300:450", help="y spans in um")
    args = parser.parse_args()

    pins = cell_pins(args.cell_lef)
    text = open(args.def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    lanes = sorted(int(x) / dbu for _, master, x, _ in placed if master == "tch_lane")
    if len(lanes) != 4:
        sys.exit(f"{args.def_path}: {len(lanes)} lanes placed, not 4")
    edges = [die[0]] + [value for x in lanes for value in (x, x + args.lane_width)] + [die[2]]
    names = ["west strip", "channel 0/1", "column", "channel 2/3", "east strip"]

    print(f"{'region':12} {'y um':>9} {'cells':>6} {'pins':>7} {'pins/gcell':>10}")
    for span in args.rows.split(","):
        low, high = (float(value) for value in span.split(":"))
        for index, name in enumerate(names):
            left, right = edges[2 * index], edges[2 * index + 1]
            cells = 0
            count = 0
            for _, master, x, y in placed:
                x, y = int(x) / dbu, int(y) / dbu
                if master in pins and left <= x < right and low <= y < high and not re.search(r"fill|decap|tap", master):
                    cells += 1
                    count += pins[master]
            gcells = (right - left) * (high - low) / GCELL ** 2
            print(f"{name:12} {span:>9} {cells:6d} {count:7d} {count / gcells:10.2f}")


if __name__ == "__main__":
    main()
