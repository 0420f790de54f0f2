#!/usr/bin/env python3
"""Buffer and delay cell area in every window of the top's lane channels and edge strips.

A window is the width of a channel or strip by WINDOW_ROWS placement rows,
taken at every row over the lanes' height. The port band below the lanes is
not judged. Clock tree cells and spare cells are not counted, and delay
cells count at DELAY_WEIGHT of their area.
"""

import argparse
import re
import sys

from lefdef import ReadError, placed_box, read_def, read_lef

AREA_MAX_UM2 = 45.0
WINDOW_ROWS = 3
DELAY_WEIGHT = 0.4
CHANNEL_MAX_UM = 100.0
COUNTED = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_OUTPUTS = {"X", "Y", "GCLK"}


def clock_drivers(path):
    """Instances that drive a net marked USE CLOCK."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ReadError(f"{path}: no NETS section")
    drivers = set()
    for statement in text[start:end].split(";"):
        if "USE CLOCK" not in statement:
            continue
        head = statement.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN" and pin in CLOCK_OUTPUTS:
                drivers.add(instance.replace("\\", ""))
    return drivers


def spans(design, macros):
    """The strips and plain channels beside the lanes, west to east, as (name, x1, x2, y1, y2)."""
    lanes = sorted(placed_box(c, macros) for c in design["components"] if c["master"] == "tch_lane")
    if len(lanes) < 2:
        raise ReadError(f"{len(lanes)} placed lanes")
    rows = design["rows"]
    if not rows:
        raise ReadError("no placement rows")
    core_x1 = min(row["x"] for row in rows)
    core_x2 = max(row["x"] + row["count_x"] * row["step_x"] for row in rows)
    low = max(lane[1] for lane in lanes)
    high = min(lane[3] for lane in lanes)
    result = [("west strip", core_x1, lanes[0][0], low, high)]
    for number, (left, right) in enumerate(zip(lanes, lanes[1:])):
        if right[0] - left[2] <= CHANNEL_MAX_UM:
            result.append((f"channel {number}/{number + 1}", left[2], right[0], low, high))
    result.append(("east strip", lanes[-1][2], core_x2, low, high))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and lane LEFs")
    parser.add_argument("--max", type=float, default=AREA_MAX_UM2, help="cell area allowed in a window, um2")
    parser.add_argument("--rows", type=int, default=WINDOW_ROWS, help="rows in a window")
    parser.add_argument("--delay-weight", type=float, default=DELAY_WEIGHT, help="share of a delay cell's area counted")
    args = parser.parse_args()
    try:
        macros, _ = read_lef(args.lef)
        if "tch_lane" not in macros:
            raise ReadError("no LEF of tch_lane")
        design = read_def(args.def_file)
        regions = spans(design, macros)
        clocks = clock_drivers(args.def_file)
    except (OSError, ReadError) as error:
        print(f"FAIL channel_buffers: {error}")
        return 1

    heights = sorted({row["y"] for row in design["rows"]})
    if len(heights) < 2:
        print("FAIL channel_buffers: fewer than two placement rows")
        return 1
    row_base, row_height = heights[0], heights[1] - heights[0]
    cells = []
    for component in design["components"]:
        master = component["master"]
        if not COUNTED.match(master) or component["x"] is None:
            continue
        if component["name"].startswith("spare_") or component["name"] in clocks:
            continue
        if master not in macros:
            print(f"FAIL channel_buffers: no LEF for {master}")
            return 1
        box = placed_box(component, macros)
        weight = args.delay_weight if "dlygate" in master else 1.0
        cells.append((component["name"], (box[0] + box[2]) / 2, box[1], weight * (box[2] - box[0]) * (box[3] - box[1])))

    failures = 0
    for name, x1, x2, y1, y2 in regions:
        first = int(round((y1 - row_base) / row_height))
        last = int(round((y2 - row_base) / row_height))
        area = [0.0] * (last - first)
        names = [[] for _ in area]
        for cell, x, y, size in cells:
            row = int(round((y - row_base) / row_height)) - first
            if x1 <= x < x2 and 0 <= row < len(area):
                area[row] += size
                names[row].append(cell)
        windows = [sum(area[row:row + args.rows]) for row in range(len(area) - args.rows + 1)]
        worst = max(range(len(windows)), key=windows.__getitem__)
        over = [row for row, value in enumerate(windows) if value > args.max + 1e-6]
        runs = []
        for row in over:
            if runs and row <= runs[-1][-1] + args.rows:
                runs[-1].append(row)
            else:
                runs.append([row])
        for run in runs:
            peak = max(run, key=windows.__getitem__)
            bottom = row_base + (first + run[0]) * row_height
            top = row_base + (first + run[-1] + args.rows) * row_height
            listed = [cell for row in range(peak, peak + args.rows) for cell in names[row]]
            print(f"FAIL {name} at y {bottom:.2f} to {top:.2f} um: {windows[peak]:.1f} um2 in {args.rows} rows "
                  f"(at most {args.max:g}), {len(listed)} cells such as {' '.join(listed[:4])}")
        failures += len(runs)
        width = x2 - x1
        print(f"{'FAIL' if runs else 'PASS'} {name}: {width:.2f} um wide, {sum(area):.1f} um2 of buffers, "
              f"worst window {windows[worst]:.1f} um2 at y {row_base + (first + worst) * row_height:.2f} um "
              f"({100 * windows[worst] / (width * args.rows * row_height):.1f}% of it), {len(over)} windows over")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
