#!/usr/bin/env python3
"""Worst hold slack of the south inputs into the lanes, by mode, corner and bus.

Reads OUT/MODE_CORNER.south_hold.tsv of flat timing and prints, for each
session, the worst port of each pe_rxN bus and the count under 0.03 ns.
"""

import argparse
import csv
import os
import re

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
TARGET_NS = 0.03


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="OUT of the flat timing sessions")
    args = parser.parse_args()
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.folder, f"{mode}_{corner}.south_hold.tsv")
            with open(path, newline="") as handle:
                ports = [(row["port"], float(row["hold_ns"])) for row in csv.DictReader(handle, delimiter="\t")]
            buses = {}
            for port, slack in ports:
                bus = re.match(r"(pe_rx\d+)_", port).group(1)
                if bus not in buses or slack < buses[bus][1]:
                    buses[bus] = (port, slack)
            worst = "  ".join(f"{port} {slack:+.3f}" for port, slack in (buses[bus] for bus in sorted(buses)))
            under = sum(1 for _, slack in ports if slack < TARGET_NS)
            print(f"{mode:6} {corner:5} {worst}  under {TARGET_NS} ns: {under} of {len(ports)}")


if __name__ == "__main__":
    main()
