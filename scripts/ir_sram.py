#!/usr/bin/env python3
"""Static drop at every SRAM supply pin, the two levels added.

A lane SRAM pin sees the lane's own drop from its supply pins (the lane's
sign-off IR results, in which the lane is fed at its pins) plus the top's drop
at that lane's supply pins (the top's results). A top SRAM pin sees the top's
drop alone. VDD pins count the fall below the supply, VSS pins the rise above
ground. The limit is 1.5% of the supply at 1.25 times the workload power, so
1.2% at the workload power, since static drop scales with the current.

The voltage files are sign-off's ir/NET.voltage.csv, with a row for each
supply terminal of each instance (Instance, Terminal and Voltage columns).
"""

import argparse
import csv
import os
import sys

SUPPLY_V = 1.20
LIMIT_PCT = 1.2
POWER_SCALE = 1.25
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SRAM_PINS = {"VDD": ("VDD!", "VDDARRAY!"), "VSS": ("VSS!",)}
SRAMS_PER_LEVEL = 3
COLUMNS = ("Instance", "Terminal", "Voltage")


class ReadError(Exception):
    pass


def read_voltages(folder, net, supply):
    """Returns {instance/terminal: worst voltage over its rows} for one supply net."""
    path = os.path.join(folder, f"{net}.voltage.csv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if not all(column in header for column in COLUMNS):
            raise ReadError(f"{path}: header {header} lacks one of {COLUMNS}")
        instance, terminal, volts = (header.index(column) for column in COLUMNS)
        worst = max if net == "VSS" else min
        pins = {}
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                voltage = float(row[volts])
                key = f"{row[instance].replace(chr(92), '')}/{row[terminal]}"
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: not understood: {row}")
            # the results are taken as drops from an ideal supply at the feed points
            if not -1e-6 <= voltage <= supply + 1e-6:
                raise ReadError(f"{path}:{number}: {voltage} V lies outside 0 to {supply} V")
            pins[key] = worst(pins.get(key, voltage), voltage)
        if not pins:
            raise ReadError(f"{path}: no rows")
    return pins


def drop(net, voltage, supply):
    return supply - voltage if net == "VDD" else voltage


def sram_pins(voltages, net):
    found = {}
    for key, voltage in voltages.items():
        instance, pin = key.rsplit("/", 1)
        if pin in SRAM_PINS[net]:
            found[key] = voltage
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-ir", required=True, help="the lane's sign-off ir folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent at the workload power")
    args = parser.parse_args()

    rows = []
    try:
        for net in SRAM_PINS:
            lane = read_voltages(args.lane_ir, net, args.supply)
            top = read_voltages(args.top_ir, net, args.supply)
            lane_srams = sram_pins(lane, net)
            top_srams = sram_pins(top, net)
            for level, pins in (("lane", lane_srams), ("top", top_srams)):
                instances = {key.rsplit("/", 1)[0] for key in pins}
                if len(instances) != SRAMS_PER_LEVEL:
                    raise ReadError(f"{net}: {len(instances)} SRAMs in the {level}'s results, "
                                    f"{SRAMS_PER_LEVEL} expected")
            for name in LANES:
                if f"{name}/{net}" not in top:
                    raise ReadError(f"{net}: no pin {name}/{net} in the top's results")
                at_lane = drop(net, top[f"{name}/{net}"], args.supply)
                for key, voltage in sorted(lane_srams.items()):
                    own = drop(net, voltage, args.supply)
                    rows.append((f"{name}/{key}", at_lane, own))
            for key, voltage in sorted(top_srams.items()):
                rows.append((key, 0.0, drop(net, voltage, args.supply)))
    except ReadError as error:
        print(f"FAIL ir_sram: {error}")
        return 1

    failures = 0
    print(f"{'pin':72} {'top_mV':>7} {'own_mV':>7} {'total_%':>8} {'x1.25_%':>8}")
    for pin, at_lane, own in rows:
        total = 100.0 * (at_lane + own) / args.supply
        ok = total <= args.limit
        failures += not ok
        print(f"{pin:72} {1000 * at_lane:7.2f} {1000 * own:7.2f} {total:8.3f} {POWER_SCALE * total:8.3f}"
              f"{'' if ok else '  FAIL'}")
    worst = max(rows, key=lambda row: row[1] + row[2])
    worst_pct = 100.0 * (worst[1] + worst[2]) / args.supply
    print(f"{'FAIL' if failures else 'PASS'} ir_sram: worst {worst[0]} at {worst_pct:.3f}% "
          f"({POWER_SCALE * worst_pct:.3f}% at {POWER_SCALE} times the power), limit {args.limit}% "
          f"at the workload power, {failures} of {len(rows)} pins over")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
