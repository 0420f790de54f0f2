#!/usr/bin/env python3
"""The supply sources that sign-off's IR check reads against the taps of the floorplan."""

import sys
import tomllib


def sources(path):
    try:
        with open(path, "rb") as file:
            table = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL check_taps: {path}: {error}")
    found = table.get("power", {}).get("sources")
    if not found:
        sys.exit(f"FAIL check_taps: {path} gives no power.sources")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_taps.py CONFIGURATION TAPS")
    configured, floorplan = sources(sys.argv[1]), sources(sys.argv[2])
    failed = 0
    for rail in sorted(set(configured) | set(floorplan)):
        given = configured.get(rail, [])
        drawn = floorplan.get(rail, [])
        if len(given) != len(drawn):
            print(f"FAIL {rail}: {len(given)} sources against {len(drawn)} taps")
            failed += 1
            continue
        for source, tap in zip(sorted(given), sorted(drawn)):
            if source[0] != tap[0] or abs(source[1] - tap[1]) > 0.005 or abs(source[2] - tap[2]) > 0.005:
                print(f"FAIL {rail}: source {source} is not the tap {tap}")
                failed += 1
    if failed:
        sys.exit(1)
    print(f"PASS check_taps: {sum(len(taps) for taps in floorplan.values())} sources on the floorplan's taps")


if __name__ == "__main__":
    main()
