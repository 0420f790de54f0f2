#!/usr/bin/env python3
"""Congested gcell edges of a global route's congestion report, by region of the die.

Each violation of the report is one gcell edge with more wires than tracks.
The edges are counted by direction in squares of --size um, and the nets
that cross the most of them are listed with their count.
"""

import argparse
import collections
import re
import sys


def read_report(path):
    edges = []
    edge = None
    for line in open(path):
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            edge = {"direction": match.group(1)[0], "nets": [], "over": 0}
            continue
        stripped = line.strip()
        if edge is None:
            continue
        if stripped.startswith("srcs:"):
            edge["nets"] = [name[len("net:"):].replace("\\", "") for name in stripped.split()[1:]]
        match = re.search(r"congestion:(-?\d+)", stripped)
        if match:
            edge["over"] = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", stripped)
        if match:
            edge["box"] = tuple(float(value) for value in match.groups())
            edges.append(edge)
            edge = None
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--size", type=float, default=200.0)
    parser.add_argument("--nets", type=int, default=10)
    args = parser.parse_args()
    try:
        edges = read_report(args.report)
    except OSError as error:
        print(f"FAIL congestion_regions: {error}")
        return 1

    directions = collections.Counter(edge["direction"] for edge in edges)
    print(f"{args.report}: {len(edges)} congested edges ({directions['H']} horizontal, {directions['V']} vertical), "
          f"{sum(edge['over'] for edge in edges)} tracks over")
    regions = collections.defaultdict(collections.Counter)
    for edge in edges:
        x = int(edge["box"][0] // args.size * args.size)
        y = int(edge["box"][1] // args.size * args.size)
        regions[(x, y)][edge["direction"]] += 1
    print(f"{'region_um':<24} {'H':>5} {'V':>5}")
    for (x, y), count in sorted(regions.items(), key=lambda item: (item[0][1], item[0][0])):
        label = f"{x}-{x + int(args.size)} x {y}-{y + int(args.size)}"
        print(f"{label:<24} {count['H']:>5} {count['V']:>5}")
    nets = collections.Counter(name for edge in edges for name in edge["nets"])
    if nets and args.nets:
        print("nets on the most congested edges: " +
              ", ".join(f"{name} {count}" for name, count in nets.most_common(args.nets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
