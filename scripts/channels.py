#!/usr/bin/env python3
"""Widths of the plain channels between the lanes, from the top's DEF.

The gap between two neighbouring lanes is a plain channel unless the command
FIFO cells (u_cmd_capture) stand in it, which makes it the command column.
"""

import argparse
import sys

from lefdef import ReadError, placed_box, read_def, read_lef

CHANNEL_MAX_UM = 30.0
LANES = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and lane LEFs")
    parser.add_argument("--max", type=float, default=CHANNEL_MAX_UM)
    args = parser.parse_args()
    try:
        macros, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        lanes = [c for c in design["components"] if c["master"] == "tch_lane"]
        if "tch_lane" not in macros:
            raise ReadError("no LEF of tch_lane")
        if len(lanes) != LANES or any(c["status"] not in ("PLACED", "FIXED") for c in lanes):
            raise ReadError(f"{len(lanes)} placed lanes, {LANES} expected")
    except ReadError as error:
        print(f"FAIL channels: {error}")
        return 1

    boxes = sorted((placed_box(lane, macros), lane["name"]) for lane in lanes)
    command = [(c["x"], c["y"]) for c in design["components"]
               if c["name"].startswith("u_cmd_capture") and c["master"] in macros and c["x"] is not None]
    failures = 0
    for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
        if min(left[3], right[3]) <= max(left[1], right[1]):
            print(f"FAIL channels: {left_name} and {right_name} do not face each other")
            failures += 1
            continue
        width = right[0] - left[2]
        low, high = max(left[1], right[1]), min(left[3], right[3])
        column = sum(1 for x, y in command if left[2] <= x < right[0] and low <= y < high)
        if column:
            print(f"{left_name} to {right_name}: command column, {width:.2f} um, {column} command FIFO cells (not judged)")
            continue
        ok = 0 <= width <= args.max
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} channel {left_name} to {right_name}: {width:.2f} um (at most {args.max:.0f} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
