#!/usr/bin/env python3
"""Track use in the top's lane channels and edge strips, from a routed DEF or route guides.

A span is the room between the core edge and lane 0 (west strip), between two
lanes that face each other without the command column, or between lane 3 and
the core edge (east strip). Upright wires (Metal2, Metal4) are counted as the
tracks of the span they take in each band of height; level wires (Metal3,
Metal5) as the tracks that cross the span's middle. The via stacks of the
supply grid close the upright tracks under their pads in every row, which the
figures leave out of the free tracks.
"""

import argparse
import re
import sys

from lefdef import ReadError, placed_box, read_def, read_lef

PITCH_X = 0.48
PITCH_Y = 0.42
UPRIGHT = ("Metal2", "Metal4")
LEVEL = ("Metal3", "Metal5")
VIA_PADS = {"via1_2": ("Metal2",), "via2_3": ("Metal2", "Metal3"), "via3_4": ("Metal3", "Metal4"),
            "via4_5": ("Metal4", "Metal5"), "via5_6": ("Metal5",)}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def spans_of(design, macros):
    lanes = sorted(placed_box(c, macros) for c in design["components"] if c["master"] == "tch_lane")
    if len(lanes) != 4:
        raise ReadError(f"{len(lanes)} lanes placed, 4 expected")
    rows = design["rows"]
    core_lx = min(row["x"] for row in rows)
    core_ux = max(row["x"] + row["count_x"] * row["step_x"] for row in rows)
    low, high = lanes[0][1], lanes[0][3]
    return [("west strip", core_lx, lanes[0][0], low, high),
            ("channel 0/1", lanes[0][2], lanes[1][0], low, high),
            ("channel 2/3", lanes[2][2], lanes[3][0], low, high),
            ("east strip", lanes[3][2], core_ux, low, high)]


def def_segments(path):
    """Yields (net, layer, x1, y1, x2, y2) in um for the signal wires and (layer, x1, x2) for supply via pads."""
    dbu = 1000.0
    part = None
    net = None
    layer = None
    last = None
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "UNITS" and len(tokens) > 3:
                dbu = float(tokens[3])
            elif tokens[0] in ("NETS", "SPECIALNETS"):
                part = tokens[0]
                continue
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] in ("NETS", "SPECIALNETS"):
                part = None
                continue
            if part is None:
                continue
            if tokens[0] == "-":
                net = tokens[1]
                continue
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    last = None
            points = POINT.findall(line)
            if part == "SPECIALNETS":
                via = tokens[-1].rstrip(";")
                if points and via[:6] in VIA_PADS:
                    width = int(via.split("_")[2]) / dbu
                    x = int(points[0][0]) / dbu
                    y = int(points[0][1]) / dbu
                    for pad in VIA_PADS[via[:6]]:
                        yield ("pad", pad, x - width / 2, y, x + width / 2, y)
                continue
            if "RECT" in tokens or "VIRTUAL" in tokens:
                continue
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else int(x_text) / dbu
                y = last[1] if y_text == "*" else int(y_text) / dbu
                if last is not None and layer is not None:
                    yield (net, layer, last[0], last[1], x, y)
                last = (x, y)
            last = None if not points else last
            if len(points) < 2:
                last = None


def guide_segments(path):
    """Yields (net, layer, x1, y1, x2, y2) in um for each guide box."""
    dbu = 1000.0
    net = None
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if len(tokens) == 1 and tokens[0] not in "()":
                net = tokens[0]
            elif len(tokens) == 5:
                x1, y1, x2, y2 = (int(value) / dbu for value in tokens[:4])
                yield (net, tokens[4], x1, y1, x2, y2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF of the top, or its placed DEF with --guides")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and lane LEFs")
    parser.add_argument("--guides", help="route guides to count instead of the DEF's wires")
    parser.add_argument("--band", type=float, default=100.0, help="height of a band in um")
    parser.add_argument("--bands", action="store_true", help="print every band's worst use")
    parser.add_argument("--congestion", help="global router's congestion report, summed over each span")
    args = parser.parse_args()
    try:
        macros, sites = read_lef(args.lef)
        if "tch_lane" not in macros:
            raise ReadError("no LEF of tch_lane")
        spans = spans_of(read_def(args.def_file), macros)
    except (ReadError, OSError) as error:
        print(f"FAIL channel_tracks: {error}")
        return 1

    height = spans[0][4] - spans[0][3]
    bands = int(height / args.band) + (height % args.band > 1e-6)
    samples = int(height) + 1
    cover = {span[0]: {layer: [0] * (samples + 1) for layer in UPRIGHT + LEVEL} for span in spans}
    pads = {span[0]: {layer: [set() for _ in range(bands)] for layer in UPRIGHT} for span in spans}
    items = list(guide_segments(args.guides)) if args.guides else []
    for item in def_segments(args.def_file):
        if not args.guides or item[0] == "pad":
            items.append(item)
    if args.guides:
        merged = {}
        for net, layer, x1, y1, x2, y2 in items:
            if net != "pad":
                merged.setdefault((net, layer), []).append((x1, y1, x2, y2))
        items = [item for item in items if item[0] == "pad"]
        for (net, layer), boxes in merged.items():
            for name, lx, ux, low, high in spans:
                middle = (lx + ux) / 2
                ys = sorted((y1, y2) for x1, y1, x2, y2 in boxes if x1 <= middle <= x2)
                start = None
                for y1, y2 in ys:
                    if start is None or y1 > stop:
                        if start is not None:
                            items.append((net, layer, middle, start, middle, stop))
                        start, stop = y1, y2
                    else:
                        stop = max(stop, y2)
                if start is not None:
                    items.append((net, layer, middle, start, middle, stop))
    for net, layer, x1, y1, x2, y2 in items:
        x1, x2 = min(x1, x2), max(x1, x2)
        y1, y2 = min(y1, y2), max(y1, y2)
        for name, lx, ux, low, high in spans:
            if x2 < lx or x1 > ux or y2 < low or y1 > high:
                continue
            if net == "pad":
                if layer in UPRIGHT:
                    first = int((max(x1, lx) - lx) // PITCH_X)
                    last = int((min(x2, ux) - lx) // PITCH_X)
                    band = min(bands - 1, max(0, int((y1 - low) // args.band)))
                    pads[name][layer][band].update(range(first, last + 1))
                continue
            if args.guides:
                # a guide through the span's middle counts once on its layer
                if layer in UPRIGHT and y1 == y2:
                    continue
                if layer in LEVEL:
                    y1 = y2 = (y1 + y2) / 2
            elif layer in UPRIGHT and x1 != x2:
                continue
            elif layer in LEVEL and (y1 != y2 or not x1 <= (lx + ux) / 2 <= x2):
                continue
            if layer not in UPRIGHT + LEVEL:
                continue
            first = max(0, int(-(-(y1 - low) // 1)))
            last = min(samples - 1, int((y2 - low) // 1))
            if layer in LEVEL:
                first = last = min(samples - 1, max(0, int((y1 - low) // 1)))
            if first > last:
                continue
            cover[name][layer][first] += 1
            if layer in UPRIGHT:
                cover[name][layer][last + 1] -= 1

    source = "route guides" if args.guides else "routed wires"
    print(f"track use in the channels and strips, from {source}, in bands of {args.band:.0f} um of the lanes' height")
    print("upright layers: wires across a level line at each um, worst and mean of the band's lines, against the")
    print("span's tracks less those under supply via pads; level layers: wires across the span's middle in the band")
    print(f"{'span':12s} {'width':>6s} {'layer':7s} {'tracks':>6s} {'pads':>5s} {'free':>5s} "
          f"{'mean':>6s} {'worst':>6s} {'band':>11s} {'use':>6s}")
    for name, lx, ux, low, high in spans:
        width = ux - lx
        for layer in UPRIGHT + LEVEL:
            running = 0
            lines = []
            for index in range(samples):
                running += cover[name][layer][index]
                lines.append(running)
            if layer in UPRIGHT:
                per_band = [lines[int(band * args.band):int((band + 1) * args.band)] for band in range(bands)]
                worst_each = [max(values) for values in per_band]
                mean = sum(lines) / samples
                tracks = int(width / PITCH_X)
                closed_each = [len(band) for band in pads[name][layer]]
            else:
                counts = [0] * bands
                for index, value in enumerate(cover[name][layer][:samples]):
                    counts[min(bands - 1, int(index // args.band))] += value
                worst_each = counts
                mean = sum(counts) / bands
                tracks = int(args.band / PITCH_Y)
                closed_each = [0] * bands
            worst = max(range(bands), key=lambda band: worst_each[band] / max(tracks - closed_each[band], 1))
            closed = closed_each[worst]
            free = max(tracks - closed, 1)
            at = f"{low + worst * args.band:.0f}-{min(low + (worst + 1) * args.band, high):.0f}"
            print(f"{name:12s} {width:6.2f} {layer:7s} {tracks:6d} {closed:5d} {free:5d} "
                  f"{mean:6.1f} {worst_each[worst]:6d} {at:>11s} {100 * worst_each[worst] / free:5.1f}%")
            if args.bands:
                print("    " + " ".join(f"{value}/{max(tracks - closed_each[band], 1)}"
                                      for band, value in enumerate(worst_each)))
    if args.congestion:
        over = {span[0]: [0, 0] for span in spans}
        with open(args.congestion) as stream:
            excess = None
            for line in stream:
                found = re.search(r"capacity:(\d+) usage:(\d+)", line)
                if found:
                    excess = int(found.group(2)) - int(found.group(1))
                found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if found and excess is not None:
                    x1, y1, x2, y2 = (float(value) for value in found.groups())
                    for name, lx, ux, low, high in spans:
                        if excess > 0 and x2 > lx and x1 < ux and y2 > low and y1 < high:
                            over[name][0] += 1
                            over[name][1] += excess
                    excess = None
        for name, lx, ux, low, high in spans:
            print(f"{name:12s} congestion over the lanes' height: {over[name][0]} gcell edges, "
                  f"{over[name][1]} tracks over capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
