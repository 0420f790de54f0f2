#!/usr/bin/env python3
"""Routed length, resistance and capacitance of the nets that carry the lane clocks.

The nets are followed from each lane's clk_core and rx_clk pin back through
the lane clock drivers (lane_bus_* and lane_clock_* cells) to the tree. The
length is read from the routed DEF, R and C from a SPEF of sign-off's
extraction, C with the SPEF's own unit.
"""

import argparse
import re
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
DRIVER = re.compile(r"^lane_(bus_(west|east)_\d+|clock_\d_\w+)$")


def read_def(path):
    units = 1000.0
    nets = {}
    drivers = {}
    inputs = {}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        length = 0.0
        for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", statement)[1:]:
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        nets[name] = (pins, length / units)
        for inst, pin in pins:
            if DRIVER.match(inst):
                if pin == "X":
                    drivers[name] = inst
                elif pin == "A":
                    inputs[inst] = name
    return nets, drivers, inputs


def read_spef(path, wanted):
    names = {}
    figures = {}
    c_unit = 1.0
    r_unit = 1.0
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1e3}[line.split()[2]]
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    figures[current] = [float(cap) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif current and section == "res" and line.strip():
                figures[current][1] += float(line.split()[3]) * r_unit
            elif line.startswith("*") and current is None and section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("spef", help="SPEF of the top from sign-off's extraction")
    args = parser.parse_args()
    nets, drivers, inputs = read_def(args.def_file)
    rows = []
    for lane in LANES:
        for clock in ("clk_core", "rx_clk"):
            net = next((name for name, (pins, _) in nets.items() if (lane, clock) in pins), None)
            if net is None:
                print(f"FAIL {lane}/{clock}: no net in {args.def_file}")
                return 1
            chain = []
            while net in drivers:
                chain.append(net)
                net = inputs.get(drivers[net])
            rows.append((lane, clock, chain))
    figures = read_spef(args.spef, {net for _, _, chain in rows for net in chain})
    print(f"{'lane':8} {'clock':9} {'net':32} {'length_um':>10} {'R_ohm':>8} {'C_pF':>7}")
    for lane, clock, chain in rows:
        for net in chain:
            resistance, capacitance = figures.get(net, (float("nan"), float("nan")))[::-1]
            print(f"{lane:8} {clock:9} {net:32} {nets[net][1]:10.1f} {resistance:8.1f} {capacitance:7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
