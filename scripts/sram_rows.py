#!/usr/bin/env python3
"""Fill of the rows along each SRAM's keep-out and flop band, from a finished DEF.

Each SRAM's flop band (the fence region band_<instance>) and the hard
placement blockages that touch it make one closed box. The rows that run
along its north and south edges, up to --depth um away, are read in windows
of --window um along the edge, and a window fails when its cells take more
than --limit percent of its sites. The rows that meet the box's east and
west edges end there, and are not read. Fill and decap cells are not
counted; ties, spares and diodes are.
"""

import argparse
import re
import sys

from lefdef import ReadError, read_def, read_lef

SITE = 0.48
ROW = 3.78
DEPTH_UM = 20.0
WINDOW_UM = 100.0
STEP_UM = 10.0
LIMIT_PCT = 85.0


def read_bands(path):
    text = open(path).read()
    bands = {}
    for match in re.finditer(r"^\s*-\s+band_(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        dbu = float(units.group(1)) if units else 1000.0
        bands[match.group(1).replace("\\", "")] = tuple(int(value) / dbu for value in match.groups()[1:])
    return bands


def touches(a, b, slack=0.01):
    return a[0] <= b[2] + slack and b[0] <= a[2] + slack and a[1] <= b[3] + slack and b[1] <= a[3] + slack


def closed_box(band, blockages):
    box = band
    for blockage in blockages:
        if touches(box, blockage):
            box = (min(box[0], blockage[0]), min(box[1], blockage[1]),
                   max(box[2], blockage[2]), max(box[3], blockage[3]))
    return box


def occupied_sites(design, macros):
    """Occupied sites of each row, keyed by the row's y, with the row's x."""
    rows = {}
    for row in design["rows"]:
        rows[round(row["y"], 3)] = (row["x"], bytearray(row["count_x"]))
    for component in design["components"]:
        master = component["master"]
        kind, width, height = macros[master]
        if component["status"] not in ("PLACED", "FIXED") or not kind.startswith("CORE") \
                or kind == "CORE SPACER" or "fill" in master or "decap" in master:
            continue
        for step in range(max(round(height / ROW), 1)):
            key = round(component["y"] + step * ROW, 3)
            if key in rows:
                start_x, sites = rows[key]
                first = round((component["x"] - start_x) / SITE)
                for index in range(max(first, 0), min(first + round(width / SITE), len(sites))):
                    sites[index] = 1
    return rows


def edge_windows(rows, box, depth, window):
    """Yields (edge, x, fill_pct) for every window along the box's north and south edges."""
    lx, ly, ux, uy = box
    for edge in ("south", "north"):
        if edge == "south":
            chosen = [row for y, row in rows.items() if y >= ly - depth - 0.01 and y + ROW <= ly + 0.01]
        else:
            chosen = [row for y, row in rows.items() if y >= uy - 0.01 and y + ROW <= uy + depth + 0.01]
        if not chosen:
            continue
        x = lx
        while True:
            right = min(x + window, ux)
            used = total = 0
            for start_x, sites in chosen:
                first = max(0, round((x - start_x) / SITE))
                last = min(len(sites), round((right - start_x) / SITE))
                if last > first:
                    used += sum(sites[first:last])
                    total += last - first
            if total:
                yield edge, x, 100.0 * used / total
            if right >= ux - 0.01:
                break
            x += STEP_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--depth", type=float, default=DEPTH_UM)
    parser.add_argument("--window", type=float, default=WINDOW_UM)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    try:
        macros, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        bands = read_bands(args.def_file)
        if not bands:
            raise ReadError(f"{args.def_file}: no SRAM flop band")
        unknown = sorted({c["master"] for c in design["components"] if c["master"] not in macros})
        if unknown:
            raise ReadError(f"masters without a LEF: {' '.join(unknown[:5])}")
        rows = occupied_sites(design, macros)
    except (ReadError, OSError) as error:
        print(f"FAIL sram_rows: {error}")
        return 1

    status = 0
    for name, band in sorted(bands.items()):
        box = closed_box(band, design["blockages"])
        windows = list(edge_windows(rows, box, args.depth, args.window))
        if not windows:
            print(f"{name}: no row along the north or south edge of {box[0]:.1f}..{box[2]:.1f} x "
                  f"{box[1]:.1f}..{box[3]:.1f} um")
            continue
        for edge in ("south", "north"):
            mine = [window for window in windows if window[0] == edge]
            if not mine:
                continue
            worst = max(mine, key=lambda window: window[2])
            over = [window for window in mine if window[2] > args.limit]
            line = (f"{name} {edge}: worst {worst[2]:.1f}% of the sites at x {worst[1]:.1f} um, "
                    f"{len(over)} of {len(mine)} windows over {args.limit:.0f}%")
            if over:
                print(f"FAIL sram_rows: {line}")
                status = 1
            else:
                print(line)
    if status == 0:
        print(f"PASS sram_rows: the rows along every SRAM band at {args.limit:.0f}% of their sites or less")
    return status


if __name__ == "__main__":
    sys.exit(main())
