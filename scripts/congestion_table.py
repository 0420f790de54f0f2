#!/usr/bin/env python3
"""Congested gcell edges of the top by region, from a global route's
congestion report, with the per-layer table of the same run's log.

    congestion_table.py REPORT --def build/tch_top/recover.def \
        --lef build/tch_lane/tch_lane.lef [--log route.log] [--band 60] [--rst]

Every line of the report and of the log's final congestion table must be
understood, or the script stops with an error.
"""
import argparse
import re
import sys
from collections import defaultdict

UNITS = 1000.0


def fail(message):
    print(f"FAIL congestion_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_floorplan(def_path, lef_path):
    with open(lef_path) as lef:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
    if not size:
        fail(f"no SIZE in {lef_path}")
    lane_width, lane_height = float(size.group(1)), float(size.group(2))
    die = None
    lanes = []
    with open(def_path) as text:
        for line in text:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) / UNITS for value in match.groups()]
            match = re.match(r"\s*-\s+(\S+)\s+tch_lane\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x, y = int(match.group(2)) / UNITS, int(match.group(3)) / UNITS
                lanes.append((match.group(1), x, y, x + lane_width, y + lane_height))
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
    if die is None or len(lanes) != 4:
        fail(f"{def_path} gives no die or not four lanes ({len(lanes)})")
    return die, sorted(lanes, key=lambda lane: lane[1])


def regions(die, lanes, band):
    """Named boxes in order of lookup; the port band comes first."""
    boxes = [("port band", (die[0], die[1], die[2], band))]
    edges = [die[0]] + [value for lane in lanes for value in (lane[1], lane[3])] + [die[2]]
    gaps = ["west strip", "channel 0/1", "column", "channel 2/3", "east strip"]
    for index, name in enumerate(gaps):
        boxes.append((name, (edges[2 * index], band, edges[2 * index + 1], die[3])))
    for name, lx, ly, ux, uy in lanes:
        boxes.append((f"over {name}", (lx, band, ux, uy)))
    return boxes


def region_of(boxes, x, y):
    for name, (lx, ly, ux, uy) in boxes:
        if lx <= x < ux and ly <= y < uy:
            return name
    return "outside"


def read_report(path, boxes):
    table = defaultdict(lambda: {"H": 0, "V": 0, "over": 0})
    edges = 0
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", text)
            if match:
                kind = match.group(1)[0]
                continue
            if text.startswith("srcs:"):
                continue
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
            if match:
                over = int(match.group(3))
                continue
            match = re.fullmatch(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", text)
            if match and kind:
                lx, ly, ux, uy = (float(value) for value in match.groups()[:4])
                name = region_of(boxes, (lx + ux) / 2, (ly + uy) / 2)
                table[name][kind] += 1
                table[name]["over"] += over
                edges += 1
                kind = None
                continue
            fail(f"{path}:{number}: line not understood: {text[:80]}")
    return table, edges


def read_layers(path):
    """The last final congestion table in the log, layer by layer."""
    layers = None
    with open(path) as log:
        lines = log.read().splitlines()
    for index, line in enumerate(lines):
        if "Final congestion report" in line:
            layers = []
            rows = lines[index + 1:]
            if not rows or not rows[0].startswith("Layer"):
                fail(f"{path}: no header after the final congestion report")
            for row in rows[1:]:
                if set(row.strip()) == {"-"}:
                    continue
                match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", row.strip())
                if not match:
                    fail(f"{path}: congestion table row not understood: {row[:80]}")
                layers.append(match.groups())
                if match.group(1) == "Total":
                    break
    if layers is None:
        fail(f"{path} holds no final congestion table (run global_route -verbose)")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--log")
    parser.add_argument("--band", type=float, default=60.0, help="top of the port band, um")
    parser.add_argument("--rst", action="store_true", help="print list-table rows")
    args = parser.parse_args()

    die, lanes = read_floorplan(args.def_path, args.lef)
    boxes = regions(die, lanes, args.band)
    table, edges = read_report(args.report, boxes)
    order = [name for name, _ in boxes] + ["outside"]
    print(f"{'region':<16} {'H edges':>8} {'V edges':>8} {'over':>7}")
    for name in order:
        row = table.get(name, {"H": 0, "V": 0, "over": 0})
        print(f"{name:<16} {row['H']:>8} {row['V']:>8} {row['over']:>7}")
    print(f"{'total':<16} {sum(r['H'] for r in table.values()):>8} "
          f"{sum(r['V'] for r in table.values()):>8} {sum(r['over'] for r in table.values()):>7}")
    print(f"congested edges: {edges}")
    if args.log:
        print()
        print(f"{'layer':<8} {'use':>7} {'H max':>6} {'V max':>6} {'total':>7}")
        for name, _, _, use, h_max, v_max, total in read_layers(args.log):
            print(f"{name:<8} {use:>6}% {h_max:>6} {v_max:>6} {total:>7}")


if __name__ == "__main__":
    main()
