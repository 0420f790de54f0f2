#!/usr/bin/env python3
"""Metal5 tracks over each lane of the top that the lane's obstructions and the top's own
Metal5 shapes leave free, from the lane's abstract and the top's DEF."""

import argparse
import re
import sys

PITCH = 0.42
HALF_WIDTH = 0.10
SPACING = 0.21
GCELL = 7.2
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def lane_obstructions(path):
    size = None
    boxes = []
    layer = None
    inside = False
    for line in open(path):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "SIZE" and size is None:
            size = (float(tokens[1]), float(tokens[3]))
        elif tokens[0] == "OBS":
            inside = True
        elif inside and tokens[0] == "LAYER":
            layer = tokens[1]
        elif inside and tokens[0] == "RECT" and layer == "Metal5":
            boxes.append(tuple(float(value) for value in tokens[1:5]))
        elif inside and tokens[0] == "END":
            inside = False
    if size is None or not boxes:
        sys.exit(f"{path}: no size or no Metal5 obstruction")
    return size, boxes


def top_design(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lanes = {}
    for name, x, y, orient in re.findall(r"- (\S+) tch_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        lanes[name] = (int(x) / dbu, int(y) / dbu, orient)
    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        vias[name] = "Metal5" in body.split()
    shapes = []
    for statement in section(text, "SPECIALNETS").split(";"):
        for piece in re.split(r"\bNEW\b|\+ ROUTED\b", statement):
            tokens = piece.split()
            if len(tokens) < 2:
                continue
            points = [(x, y) for x, y in POINT.findall(piece)]
            via = tokens[-1] if not tokens[-1].endswith(")") else None
            if tokens[0] == "Metal5" and len(points) >= 2:
                width = int(tokens[1]) / dbu
                (x1, y1), (x2, y2) = points[0], points[1]
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                xs = sorted((int(x1) / dbu, int(x2) / dbu))
                ys = sorted((int(y1) / dbu, int(y2) / dbu))
                shapes.append((xs[0] - width / 2, ys[0] - width / 2, xs[1] + width / 2, ys[1] + width / 2))
            elif via and vias.get(via) and points:
                x, y = points[-1]
                # pad size from the generated via's name, width by height in DBU
                size = re.match(r"via\d_\d_(\d+)_(\d+)_", via)
                width, height = (int(size.group(1)) / dbu, int(size.group(2)) / dbu) if size else (3.0, 3.0)
                shapes.append((int(x) / dbu - width / 2, int(y) / dbu - height / 2,
                               int(x) / dbu + width / 2, int(y) / dbu + height / 2))
    return lanes, shapes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def placed(box, origin, size, orient):
    x0, y0 = origin
    width, _ = size
    if orient == "N":
        return (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3])
    if orient == "FN":
        return (x0 + width - box[2], y0 + box[1], x0 + width - box[0], y0 + box[3])
    sys.exit(f"lane orientation {orient} is not handled")


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the lane's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lanes", default="u_lane1,u_lane2")
    args = parser.parse_args()

    size, obstructions = lane_obstructions(args.lef)
    lanes, top_shapes = top_design(args.def_path)
    print(f"{'lane':8} {'tracks':>6} {'straight':>8} {'free':>6} {'rows':>6} {'straight/':>9} {'hidden':>10} {'top':>6}")
    print(f"{'':8} {'':>6} {'':>8} {'':>6} {'':>6} {'gcell':>9} {'blockage':>10} {'shapes':>6}")
    for name in args.lanes.split(","):
        if name not in lanes:
            sys.exit(f"{name} is not placed in {args.def_path}")
        x0, y0, orient = lanes[name]
        xmin, ymin, xmax, ymax = x0, y0, x0 + size[0], y0 + size[1]
        boxes = [placed(box, (x0, y0), size, orient) for box in obstructions]
        own = [box for box in top_shapes if box[0] < xmax and box[2] > xmin and box[1] < ymax and box[3] > ymin]
        boxes += own

        # blocked x intervals of every track
        first = int(ymin / PITCH) + 1
        last = int(ymax / PITCH)
        reach = HALF_WIDTH + SPACING
        blocked = {track: [] for track in range(first, last + 1)}
        for bx0, by0, bx1, by1 in boxes:
            low = int((by0 - reach) / PITCH)
            for track in range(max(first, low), min(last, int((by1 + reach) / PITCH) + 1) + 1):
                y = track * PITCH
                if by0 - reach < y < by1 + reach:
                    blocked[track].append((max(bx0, xmin), min(bx1, xmax)))
        tracks = len(blocked)
        straight = sum(1 for intervals in blocked.values() if not intervals)

        # each gcell row over the lane: the tracks free straight across the lane, and
        # the fewest free in any one gcell, which the router finds itself
        columns = range(int(xmin / GCELL) + 1, int(xmax / GCELL))
        rows = {}
        for track, intervals in blocked.items():
            row = int(track * PITCH / GCELL)
            merged = merge(intervals)
            in_gcells = [not any(low < (column + 1) * GCELL and high > column * GCELL for low, high in merged)
                         for column in columns]
            rows.setdefault(row, []).append((not intervals, in_gcells))
        ratios = []
        for row, flags in rows.items():
            if len(flags) < 17 or row * GCELL < ymin or (row + 1) * GCELL > ymax:
                continue
            straight_free = sum(1 for free, _ in flags if free)
            gcell_free = min(sum(1 for _, in_gcells in flags if in_gcells[index]) for index in range(len(columns)))
            if gcell_free:
                ratios.append(straight_free / gcell_free)
        ratios.sort()
        median = ratios[len(ratios) // 2]
        print(f"{name:8} {tracks:6d} {straight:8d} {straight / tracks:6.1%} {len(ratios):6d} {median:9.2f} {1 - median:10.2f} {len(own):6d}")


if __name__ == "__main__":
    main()
