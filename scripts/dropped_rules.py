#!/usr/bin/env python3
"""Nets whose spacing rule the global router gave up, from a stage's log.

    dropped_rules.py LOG RULED_NETS [--clock-limit UM]

RULED_NETS is the table that the top's route stage writes before global
routing (net, rule, type, length_um, lane_clock). Every dropped net is
listed with its length. The check fails on a lane clock net, on a clock net
longer than the limit, and on a net missing from the table.
"""
import argparse
import csv
import re
import sys

# Release 1.4 read 0.094 pF of coupling and 0.05 ns of delay on an 825 um
# lane clock net without the rule, about 0.06 ps/um. A clock net may lose
# its rule only where that costs at most a tenth of the trees' skew bound
# (0.015 ns), which is 250 um.
CLOCK_LIMIT_UM = 250.0

DROPPED = re.compile(r"\[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("ruled_nets")
    parser.add_argument("--clock-limit", type=float, default=CLOCK_LIMIT_UM)
    args = parser.parse_args()

    with open(args.ruled_nets, newline="") as table:
        nets = {row["net"]: row for row in csv.DictReader(table, delimiter="\t")}
    dropped = []
    with open(args.log, errors="replace") as log:
        for line in log:
            if "GRT-0273" in line:
                match = DROPPED.search(line)
                if not match:
                    print(f"FAIL dropped_rules: line not understood: {line.strip()}")
                    return 1
                dropped.append(match.group(1))

    failures = 0
    for name in dropped:
        row = nets.get(name)
        if row is None:
            print(f"FAIL dropped rule on {name}: not in {args.ruled_nets}")
            failures += 1
            continue
        length = float(row["length_um"])
        if row["lane_clock"] == "1":
            verdict = "FAIL lane clock"
        elif row["type"] == "CLOCK" and length > args.clock_limit:
            verdict = f"FAIL clock over {args.clock_limit:.0f} um"
        else:
            verdict = "ok"
        if verdict != "ok":
            failures += 1
        print(f"{verdict:<24} {name:<48} {row['type']:<8} {length:9.1f} um")
    print(f"dropped rules: {len(dropped)} of {len(nets)} ruled nets, {failures} failing ({args.log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
