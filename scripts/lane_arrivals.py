#!/usr/bin/env python3
"""Mean clock arrival of each lane, from the clock arrivals of flat timing.

Each file is one clock at one corner (MODE_CORNER.arrivals.tsv for clk_core,
MODE_CORNER.rx_arrivals.tsv for rx_clk). The mean late arrival over a lane's
register and SRAM clock pins must lie within the limit of every other lane's
in the files given to judge; the files given with --show are printed only.
"""

import argparse
import csv
import sys

LIMIT_NS = 0.03
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
COLUMNS = ["pin", "level", "kind", "late_ns", "early_ns"]


class ReadError(Exception):
    pass


def lane_means(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    sums = {lane: [0.0, 0] for lane in LANES}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ReadError(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ReadError(f"{path}:{number}: {len(row)} fields")
            pin, level, _, late, _ = row
            try:
                late = float(late)
            except ValueError:
                raise ReadError(f"{path}:{number}: arrival not a number")
            if not abs(late) < 1e6:
                raise ReadError(f"{path}:{number}: {pin} has no clock arrival")
            if level in sums:
                sums[level][0] += late
                sums[level][1] += 1
    empty = [lane for lane in LANES if sums[lane][1] == 0]
    if empty:
        raise ReadError(f"{path}: no clock pin in {', '.join(empty)}")
    return {lane: total / count for lane, (total, count) in sums.items()}


def show(path, limit):
    means = lane_means(path)
    spread = max(means.values()) - min(means.values())
    figures = "  ".join(f"{lane} {means[lane]:.3f}" for lane in LANES)
    print(f"{path}: {figures}  spread {spread:.3f} ns")
    return spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("judged", nargs="+", help="arrival files whose lane means are judged")
    parser.add_argument("--show", nargs="*", default=[], help="arrival files printed beside")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="largest spread of the lane means, ns")
    args = parser.parse_args()
    failed = 0
    for path in args.judged:
        try:
            spread = show(path, args.limit)
        except ReadError as error:
            print(f"FAIL lane arrivals: {error}")
            failed += 1
            continue
        if spread > args.limit:
            print(f"FAIL lane arrivals {path}: {spread:.3f} ns between lane means, limit {args.limit:.3f} ns")
            failed += 1
    for path in args.show:
        try:
            show(path, args.limit)
        except ReadError as error:
            print(f"FAIL lane arrivals: {error}")
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} lane arrivals: {failed} misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
