#!/usr/bin/env python3
"""Setup and hold of flat timing in every mode and corner, from the sessions' figures."""

import argparse
import os
import sys

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
KEYS = ("cells", "setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints",
        "hold_wns_ns", "hold_tns_ns", "hold_failing_endpoints", "clock_pins")


class ReadError(Exception):
    pass


def read_figures(path, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    figures = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            raise ReadError(f"{path}:{number}: not understood: {line}")
        figures[fields[0]] = fields[1]
    if figures.get("mode") != mode or figures.get("corner") != corner:
        raise ReadError(f"{path}: written for {figures.get('mode')} {figures.get('corner')}")
    values = {}
    for key in KEYS:
        try:
            values[key] = float(figures[key])
        except (KeyError, ValueError):
            raise ReadError(f"{path}: {key} missing or not a number")
    return values


def read_worst(path, mode):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    paths = []
    slews = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 7 and fields[0] == "path" and fields[1] in ("setup", "hold"):
            paths.append((fields[1], float(fields[2]), fields[3], fields[4], fields[5], fields[6]))
        elif len(fields) == 3 and fields[0] == "slew":
            slews.append((fields[1], float(fields[2])))
        else:
            raise ReadError(f"{path}:{number}: not understood: {line}")
    if not any(p[0] == "setup" for p in paths) or not any(p[0] == "hold" for p in paths):
        raise ReadError(f"{path}: no worst setup or hold path")
    if mode == "shift" and len(slews) != 2:
        raise ReadError(f"{path}: {len(slews)} clock mux slews, not 2")
    return paths, slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="OUT of the flat timing sessions")
    args = parser.parse_args()
    failed = 0
    cells = set()
    worst = []
    print(f"{'mode':6} {'corner':6} {'setup_wns':>10} {'setup_tns':>11} {'fails':>6} "
          f"{'hold_wns':>10} {'hold_tns':>11} {'fails':>6}")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.folder, f"{mode}_{corner}.txt")
            try:
                values = read_figures(path, mode, corner)
            except ReadError as error:
                print(f"FAIL flat/{mode}/{corner}: {error}")
                failed += 1
                continue
            try:
                paths, slews = read_worst(os.path.join(args.folder, f"{mode}_{corner}.worst.txt"), mode)
            except ReadError as error:
                print(f"FAIL flat/{mode}/{corner}: {error}")
                failed += 1
                continue
            worst.append((mode, corner, paths, slews))
            cells.add(values["cells"])
            print(f"{mode:6} {corner:6} {values['setup_wns_ns']:10.3f} {values['setup_tns_ns']:11.3f} "
                  f"{values['setup_failing_endpoints']:6.0f} {values['hold_wns_ns']:10.3f} "
                  f"{values['hold_tns_ns']:11.3f} {values['hold_failing_endpoints']:6.0f}")
            for check in ("setup", "hold"):
                if values[f"{check}_wns_ns"] < 0 or values[f"{check}_failing_endpoints"] > 0:
                    print(f"FAIL flat/{mode}/{corner}/{check}: WNS {values[f'{check}_wns_ns']:.3f} ns, "
                          f"TNS {values[f'{check}_tns_ns']:.3f} ns")
                    failed += 1
            if mode != "shift" and values["clock_pins"] == 0:
                print(f"FAIL flat/{mode}/{corner}: no clk_core clock pin was found")
                failed += 1
    for mode, corner, paths, slews in worst:
        for kind in ("setup", "hold"):
            ranked = sorted((p for p in paths if p[0] == kind), key=lambda p: p[1])[:3]
            for check, slack, start, end, _, _ in ranked:
                print(f"worst {mode:6} {corner:6} {check:5} {slack:8.3f}  {start} -> {end}")
        for pin, slew in slews:
            print(f"slew  {mode:6} {corner:6} {pin} {slew:.3f} ns")
    if len(cells) > 1:
        print(f"FAIL flat: the sessions read different designs ({sorted(cells)} cells)")
        failed += 1
    print(f"{'FAIL' if failed else 'PASS'} flat timing: {failed} misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
