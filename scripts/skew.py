#!/usr/bin/env python3
"""clk_core skew through the hierarchy, from the clock arrivals of flat timing.

The skew is the spread of the late clock arrival, at one corner, over every
clk_core register and SRAM clock pin of the top and the four lanes. The spread
of the late arrival at the latest pin against the early one at the earliest
is printed beside it, but not judged.
"""

import argparse
import csv
import sys

SKEW_MAX_NS = 0.7
LEVELS = ("top", "u_lane0", "u_lane1", "u_lane2", "u_lane3")
SRAMS_PER_LEVEL = 3
COLUMNS = ["pin", "level", "kind", "late_ns", "early_ns"]


class ReadError(Exception):
    pass


def read_arrivals(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ReadError(f"{path}: header {header} is not {COLUMNS}")
        pins = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ReadError(f"{path}:{number}: {len(row)} fields")
            pin, level, kind, late, early = row
            try:
                late, early = float(late), float(early)
            except ValueError:
                raise ReadError(f"{path}:{number}: arrival not a number")
            # a pin that the clock does not reach has no finite arrival
            if not (abs(late) < 1e6 and abs(early) < 1e6):
                raise ReadError(f"{path}:{number}: {pin} has no clock arrival")
            if level not in LEVELS or kind not in ("register", "sram"):
                raise ReadError(f"{path}:{number}: level {level} or kind {kind} unknown")
            pins.append((pin, level, kind, late, early))
    return pins


def judge(path, limit):
    pins = read_arrivals(path)
    failures = []
    for level in LEVELS:
        registers = sum(1 for pin in pins if pin[1] == level and pin[2] == "register")
        srams = sum(1 for pin in pins if pin[1] == level and pin[2] == "sram")
        if registers == 0 or srams != SRAMS_PER_LEVEL:
            failures.append(f"{level} has {registers} registers and {srams} SRAM clock pins, "
                            f"{SRAMS_PER_LEVEL} SRAMs expected")
    if failures:
        raise ReadError(f"{path}: " + "; ".join(failures))

    earliest = min(pins, key=lambda pin: pin[3])
    latest = max(pins, key=lambda pin: pin[3])
    spread = latest[3] - earliest[3]
    print(f"{path}: {len(pins)} clock pins")
    print(f"  {'level':8} {'pins':>6} {'min_ns':>8} {'max_ns':>8} {'spread':>8}")
    for level in LEVELS:
        lates = [pin[3] for pin in pins if pin[1] == level]
        print(f"  {level:8} {len(lates):6d} {min(lates):8.3f} {max(lates):8.3f} {max(lates) - min(lates):8.3f}")
    srams = [pin[3] for pin in pins if pin[2] == "sram"]
    print(f"  {'SRAMs':8} {len(srams):6d} {min(srams):8.3f} {max(srams):8.3f} {max(srams) - min(srams):8.3f}")
    print(f"  earliest {earliest[0]} at {earliest[3]:.3f} ns, latest {latest[0]} at {latest[3]:.3f} ns")
    with_variation = latest[3] - min(pin[4] for pin in pins)
    print(f"  late latest against early earliest: {with_variation:.3f} ns (not judged)")
    ok = spread <= limit
    print(f"{'PASS' if ok else 'FAIL'} skew {path}: {spread:.3f} ns (at most {limit} ns)")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", nargs="+", help="MODE_CORNER.arrivals.tsv of flat timing")
    parser.add_argument("--max", type=float, default=SKEW_MAX_NS)
    args = parser.parse_args()
    failed = 0
    for path in args.arrivals:
        try:
            failed += not judge(path, args.max)
        except ReadError as error:
            print(f"FAIL skew: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
