#!/usr/bin/env python3
"""Power of a level on the power virus, by class of cell and by unit, from sign-off's per-instance table.

Cells that synthesis left unnamed are given the unit of the registers that
they feed, found forward through the netlist. With --before, each table
shows a second run beside the first.
"""
import argparse
import collections
import json
import re
import sys

CLASSES = [
    "flops", "SRAMs", "clock buffers", "clock gates", "port buffers", "hold buffers",
    "repair buffers", "reset and scan-enable trees", "spares", "other logic",
]

NAME_CLASSES = [
    (r"^(clkbuf|clkload|scan_clk)", "clock buffers"),
    (r"^(input|output|port_buffer)\d*", "port buffers"),
    (r"^hold\d", "hold buffers"),
    (r"^(rebuffer|fanout|split|max_|wire|load_slew|remap)", "repair buffers"),
    (r"_tree_\d|^(scan_en|scan_mode|core_rst_n|rx_rst_n)_", "reset and scan-enable trees"),
    (r"^spare_", "spares"),
]

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tiehi|tielo)")
FLOP = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")
GATE = re.compile(r"^sg13g2_s?lgcp")


def unit_of(name):
    """The unit of a named cell: its first level of hierarchy, or None."""
    name = name.replace("\\", "")
    if "." not in name:
        return None
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", head)


def cell_class(name, master):
    if master.startswith("RM_"):
        return "SRAMs"
    for pattern, kind in NAME_CLASSES:
        if re.search(pattern, name):
            return kind
    if GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if PHYSICAL.match(master):
        return None
    return "other logic"


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"{path}: not a per-instance power table (header {header})")
        total = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                rows[fields[0]] = (fields[1], float(fields[total]))
            except ValueError:
                raise SystemExit(f"{path}:{number}: unreadable power '{fields[total]}'")
    if not rows:
        raise SystemExit(f"{path}: no instances")
    return rows


CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")


def read_netlist(path):
    """Cells with their input and output nets, from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    for match in CELL.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.replace("\\", "")
        cells[name] = (master, [(pin, net.replace("\\", "")) for pin, nets in PIN.findall(pins)
                                for net in NET.findall(nets)])
    if not cells:
        raise SystemExit(f"{path}: no cells read")
    return cells


OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "ZN", "L_HI", "L_LO"}


def assign_units(rows, netlist):
    """Units of every cell: named ones by name, the rest by the units that they feed."""
    loads = collections.defaultdict(list)
    outputs = {}
    blocks = set()
    for name, (master, pins) in netlist.items():
        if "." not in name and not master.startswith("sg13g2_"):
            blocks.add(name)
        for pin, net in pins:
            if pin in OUTPUTS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                outputs.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    units = {name: unit_of(name) for name in rows}
    for name in rows:
        if units[name]:
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        for _ in range(12):
            following = []
            for cell in frontier:
                for net in outputs.get(cell, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in blocks:
                            found[load] += 1
                        elif unit_of(load):
                            found[unit_of(load)] += 1
                        else:
                            following.append(load)
            if found or not following:
                break
            frontier = following
        units[name] = found.most_common(1)[0][0] if found else "(output ports)"
    return units


def summarize(instances, netlist_path):
    rows = read_instances(instances)
    units = assign_units(rows, read_netlist(netlist_path)) if netlist_path else {n: unit_of(n) or "(unnamed)" for n in rows}
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(float)
    total = 0.0
    for name, (master, power) in rows.items():
        kind = cell_class(name.replace("\\", ""), master)
        total += power
        if kind is None:
            by_class["fill, taps, ties and diodes"][0] += 1
            by_class["fill, taps, ties and diodes"][1] += power
            continue
        by_class[kind][0] += 1
        by_class[kind][1] += power
        by_unit[units.get(name) or "(unnamed)"] += power
    return total, by_class, by_unit


def table(title, header, lines):
    widths = [max(len(str(row[i])) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in lines:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", help="the level's finished netlist, to give unnamed cells a unit")
    parser.add_argument("--before", nargs=2, metavar=("INSTANCES", "NETLIST"), help="an earlier run to compare")
    parser.add_argument("--label", nargs=2, default=["before", "after"])
    parser.add_argument("--report", help="sign-off's report.json, for the level's power figure")
    args = parser.parse_args()

    after = summarize(args.instances, args.netlist)
    before = summarize(*args.before) if args.before else None
    runs = [before, after] if before else [after]
    labels = args.label if before else [args.label[1]]

    header = ["Class"]
    for label in labels:
        header += [f"cells ({label})", f"mW ({label})"]
    if before:
        header.append("change mW")
    kinds = CLASSES + ["fill, taps, ties and diodes"]
    lines = []
    for kind in kinds:
        row = [kind]
        for run in runs:
            count, power = run[1].get(kind, [0, 0.0])
            row += [count, f"{power * 1e3:.2f}"]
        if before:
            row.append(f"{(after[1].get(kind, [0, 0.0])[1] - before[1].get(kind, [0, 0.0])[1]) * 1e3:+.2f}")
        lines.append(row)
    row = ["total"]
    for run in runs:
        row += [sum(c for c, _ in run[1].values()), f"{run[0] * 1e3:.2f}"]
    if before:
        row.append(f"{(after[0] - before[0]) * 1e3:+.2f}")
    lines.append(row)
    print(table(f"{args.level}: power by class of cell", header, lines))

    names = sorted(set(after[2]) | (set(before[2]) if before else set()),
                   key=lambda unit: -after[2].get(unit, 0.0))
    header = ["Unit"] + [f"mW ({label})" for label in labels] + (["change mW"] if before else [])
    lines = []
    for unit in names:
        row = [unit] + [f"{run[2].get(unit, 0.0) * 1e3:.2f}" for run in runs]
        if before:
            row.append(f"{(after[2].get(unit, 0.0) - before[2].get(unit, 0.0)) * 1e3:+.2f}")
        lines.append(row)
    print(table(f"{args.level}: power by unit, each cell counted in the unit of the registers that it feeds", header, lines))

    if args.report:
        report = json.load(open(args.report))
        figure = report.get("figures", {}).get("power_mw")
        if figure is None:
            raise SystemExit(f"{args.report}: no power_mw figure")
        print(f"{args.level}: sign-off's power figure {figure:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
