#!/usr/bin/env python3
"""Map of the static drop of one level and rail from a sign-off run, with the worst drop per region.

VDD drop is the fall below the supply and VSS drop the rise above ground, in
percent of the supply. A cell falls in the first region that holds it. Static
drop is linear in the current, so the drop at 1.25 times the workload power is
1.25 times the one measured.
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

import lefdef

SUPPLY_V = 1.20
POWER_SCALE = 1.25
COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")
FIFO_GROUPS = {
    "lane FIFO arrays": r"g_pin\[\d+\]\.u_fifo\.",
    "command FIFOs": r"u_cmd_capture\.g_pin\[\d+\]\.g_\w+\.u_fifo\.",
}
CLOCK_OUTPUTS = {"X", "Y", "GCLK"}
PASSIVE = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
SRAM_MARGIN_UM = 40.0
SRAM_GAP_UM = 500.0
RING_UM = 40.0
STEPS = 12

# colour ramp from low to high drop
RAMP = [(0.00, 0x30123B), (0.10, 0x4662D7), (0.22, 0x36AAF9), (0.35, 0x1AE4B6), (0.48, 0x72FE5E),
        (0.60, 0xC8EF34), (0.72, 0xFABA39), (0.84, 0xF66B19), (1.00, 0xCA2A04)]


class ReadError(Exception):
    pass


def read_voltages(path, supply, rail):
    """Rows of (instance, terminal, x, y, drop in volts)."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if not all(column in header for column in COLUMNS):
            raise ReadError(f"{path}: header {header} lacks one of {COLUMNS}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                if len(row) != len(header):
                    raise ValueError
                instance, terminal = (row[index[0]].replace("\\", ""), row[index[1]])
                x, y, voltage = (float(row[position]) for position in index[2:])
                if not instance or not terminal or not all(map(math.isfinite, (x, y, voltage))):
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{number}: not understood: {','.join(row)}")
            if not -1e-6 <= voltage <= supply + 1e-6:
                raise ReadError(f"{path}:{number}: {voltage} V lies outside 0 to {supply} V")
            rows.append((instance, terminal, x, y, supply - voltage if rail == "VDD" else voltage))
    if not rows:
        raise ReadError(f"{path}: no rows")
    return rows


def kit_lefs():
    if "PDK_ROOT" not in os.environ:
        raise ReadError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    srams = sorted((kit / "sg13g2_sram/lef").glob("*.lef"))
    if not srams or not cells[0].is_file():
        raise ReadError(f"no cell or SRAM LEF under {kit}")
    return [str(path) for path in cells], [str(path) for path in srams]


def read_regions(text, dbu):
    regions = {}
    _, body = lefdef.section(text, "REGIONS", "")
    for tokens in lefdef.statements(body):
        if tokens[0] != "-":
            continue
        numbers = [int(token) / dbu for token in tokens if re.fullmatch(r"-?\d+", token)]
        boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        regions[tokens[1].replace("\\", "")] = boxes
    return regions


def read_clock_nets(text):
    """Driver and sinks of each clock net, as instance names."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ReadError("no NETS section")
    nets = []
    for statement in text[start:end].split(";"):
        if "USE CLOCK" not in statement:
            continue
        head = statement.split("+", 1)[0]
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if instance != "PIN"]
        drivers = [instance for instance, pin in pins if pin in CLOCK_OUTPUTS]
        if len(drivers) == 1:
            nets.append((drivers[0], {instance for instance, pin in pins if instance != drivers[0]}))
    return nets


def clock_cells_of(flops, nets, masters):
    """Clock gates and buffers whose every sink is one of the flops or another such cell."""
    members = set(flops)
    sinks = {}
    for driver, loads in nets:
        loads = {load for load in loads if not masters.get(load, "").startswith(PASSIVE)}
        sinks.setdefault(driver, set()).update(loads)
    grown = True
    while grown:
        grown = False
        for driver, loads in sinks.items():
            if driver not in members and loads and loads <= members:
                members.add(driver)
                grown = True
    return members - set(flops)


def read_layout(def_path, extra_lefs):
    cell_lefs, sram_lefs = kit_lefs()
    macros, _ = lefdef.read_lef(cell_lefs + sram_lefs + extra_lefs)
    sram_masters, _ = lefdef.read_lef(sram_lefs)
    layout = lefdef.read_def(def_path)
    text = open(def_path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    layout["regions"] = read_regions(text, float(units.group(1)))
    layout["clock_nets"] = read_clock_nets(text)
    layout["masters"] = {component["name"]: component["master"] for component in layout["components"]}
    layout["centers"] = {}
    layout["srams"] = {}
    layout["partitions"] = {}
    for component in layout["components"]:
        master = component["master"]
        if master not in macros:
            raise ReadError(f"{def_path}: no LEF for {master} of {component['name']}")
        if component["x"] is None:
            raise ReadError(f"{def_path}: {component['name']} is not placed")
        box = lefdef.placed_box(component, macros)
        layout["centers"][component["name"]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if macros[master][0].startswith("BLOCK"):
            kind = "srams" if master in sram_masters else "partitions"
            layout[kind][component["name"]] = box
    return layout


def inside(x, y, box):
    return (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])


def sram_surroundings(srams):
    """Boxes beside each SRAM and in the gaps between SRAMs that face each other."""
    boxes = [(box[0] - SRAM_MARGIN_UM, box[1] - SRAM_MARGIN_UM, box[2] + SRAM_MARGIN_UM, box[3] + SRAM_MARGIN_UM)
             for box in srams.values()]
    items = list(srams.values())
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            one, other = items[first], items[second]
            low_y, high_y = max(one[1], other[1]), min(one[3], other[3])
            if high_y > low_y:
                left, right = min(one[2], other[2]), max(one[0], other[0])
                if 0 < right - left <= SRAM_GAP_UM:
                    boxes.append((left, low_y, right, high_y))
            low_x, high_x = max(one[0], other[0]), min(one[2], other[2])
            if high_x > low_x:
                low, high = min(one[3], other[3]), max(one[1], other[1])
                if 0 < high - low <= SRAM_GAP_UM:
                    boxes.append((low_x, low, high_x, high))
    return boxes


def command_column(partitions, die):
    """The widest gap between neighbouring partitions, over the die height."""
    boxes = sorted(partitions.values())
    gaps = [(right[0] - left[2], left[2], right[0]) for left, right in zip(boxes, boxes[1:])]
    if not gaps:
        return None
    _, left, right = max(gaps)
    return (left, die[1], right, die[3])


def assign_regions(names, layout):
    """Region label of every cell row by the cell's centre, the first definition that holds it winning."""
    x = np.array([layout["centers"][name][0] for name in names])
    y = np.array([layout["centers"][name][1] for name in names])
    labels = np.full(len(names), "rest", dtype=object)
    free = np.ones(len(names), dtype=bool)
    order = []

    def claim(label, mask):
        order.append(label)
        mask = mask & free
        labels[mask] = label
        free[mask] = False

    for name, boxes in sorted(layout["regions"].items()):
        if name.startswith("vec_stage"):
            mask = np.zeros(len(names), dtype=bool)
            for box in boxes:
                mask |= inside(x, y, box)
            claim(name.replace("vec_stage_", "vector stage "), mask)

    for label, pattern in FIFO_GROUPS.items():
        wanted = re.compile(pattern)
        flops = {name for name in layout["masters"] if wanted.match(name)}
        if not flops:
            continue
        cells = flops | clock_cells_of(flops, layout["clock_nets"], layout["masters"])
        claim(f"{label} and their clock cells", np.array([name in cells for name in names]))

    if layout["srams"]:
        mask = np.zeros(len(names), dtype=bool)
        for box in sram_surroundings(layout["srams"]):
            mask |= inside(x, y, box)
        claim("beside and between SRAMs", mask)

    column = command_column(layout["partitions"], layout["die"])
    if column:
        claim("command column, other cells", inside(x, y, column))
    return labels, order


def grid_of(die, step):
    columns = max(1, int(math.ceil((die[2] - die[0]) / step)))
    rows = max(1, int(math.ceil((die[3] - die[1]) / step)))
    return columns, rows


def bin_index(x, y, die, step):
    columns, rows = grid_of(die, step)
    column = np.clip(((x - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((y - die[1]) / step).astype(int), 0, rows - 1)
    return column, row


def worst_grid(x, y, drop, die, step):
    columns, rows = grid_of(die, step)
    grid = np.full((rows, columns), np.nan)
    column, row = bin_index(x, y, die, step)
    order = np.argsort(drop)
    grid[row[order], column[order]] = drop[order]
    return grid


def dilate(mask, reach):
    grown = mask.copy()
    for _ in range(reach):
        step = grown.copy()
        step[1:, :] |= grown[:-1, :]
        step[:-1, :] |= grown[1:, :]
        step[:, 1:] |= grown[:, :-1]
        step[:, :-1] |= grown[:, 1:]
        grown = step
    return grown


def worst_active(member, active, drop):
    """Index of the worst cell that draws current, so that a filler is not named as the hot cell."""
    chosen = member & active
    return int(np.argmax(np.where(chosen if chosen.any() else member, drop, -np.inf)))


def region_figures(labels, order, names, active, x, y, drop, die, step):
    """Per region: cells, worst, where, median, 90th percentile and the median of the ring around it."""
    columns, rows = grid_of(die, step)
    column, row = bin_index(x, y, die, step)
    reach = max(1, int(round(RING_UM / step)))
    figures = []
    for label in dict.fromkeys(order + ["rest"]):
        member = labels == label
        if not member.any():
            continue
        mask = np.zeros((rows, columns), dtype=bool)
        mask[row[member], column[member]] = True
        ring = dilate(mask, reach) & ~mask
        around = ring[row, column] & ~member
        named = worst_active(member, active, drop)
        figures.append({
            "label": label, "cells": int(member.sum()), "worst": drop[member].max(), "at": names[named],
            "at_drop": drop[named], "x": x[named], "y": y[named], "median": float(np.median(drop[member])),
            "p90": float(np.percentile(drop[member], 90)),
            "around": float(np.median(drop[around])) if around.any() else float("nan"),
        })
    return figures


def hot_spots(labels, names, active, x, y, drop, die, step, count=5):
    """Connected bins above the die's 99th percentile, worst first, with the median of the ring around each."""
    columns, rows = grid_of(die, step)
    column, row = bin_index(x, y, die, step)
    grid = worst_grid(x, y, drop, die, step)
    hot = np.nan_to_num(grid, nan=-1.0) >= np.percentile(drop, 99)
    reach = max(1, int(round(RING_UM / step)))
    seen = np.zeros_like(hot)
    spots = []
    for start in zip(*np.nonzero(hot)):
        if seen[start]:
            continue
        members = [start]
        seen[start] = True
        for current in members:
            for row_step, column_step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                near = (current[0] + row_step, current[1] + column_step)
                if 0 <= near[0] < rows and 0 <= near[1] < columns and hot[near] and not seen[near]:
                    seen[near] = True
                    members.append(near)
        mask = np.zeros_like(hot)
        mask[tuple(np.array(members).T)] = True
        inner = mask[row, column]
        ring = (dilate(mask, reach) & ~mask)[row, column]
        named = worst_active(inner, active, drop)
        kinds, counts = np.unique(labels[inner], return_counts=True)
        spot_rows, spot_columns = zip(*members)
        spots.append({
            "worst": drop[inner].max(), "at": names[named], "at_drop": drop[named], "x": x[named], "y": y[named],
            "box": (die[0] + step * min(spot_columns), die[1] + step * min(spot_rows),
                    die[0] + step * (max(spot_columns) + 1), die[1] + step * (max(spot_rows) + 1)),
            "cells": int(inner.sum()), "region": kinds[np.argmax(counts)],
            "around": float(np.median(drop[ring])) if ring.any() else float("nan"),
        })
    return sorted(spots, key=lambda spot: -spot["worst"])[:count]


def nice_top(value):
    if value <= 0:
        return 1.0
    exponent = math.floor(math.log10(value))
    for mantissa in (1.0, 1.2, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0):
        if mantissa * 10 ** exponent >= value:
            return mantissa * 10 ** exponent
    return 10.0 ** (exponent + 1)


def colour(fraction):
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = [round(((first >> shift) & 255) * (1 - share) + ((second >> shift) & 255) * share)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return RAMP[-1][1]


def short_name(instance):
    """A macro's label on the map, such as bank 0 for u_drive.g_bank[0].u_sram.u_macro."""
    last = instance.replace(".u_sram.u_macro", "").split(".")[-1]
    last = re.sub(r"^g_(\w+)\[(\d+)\]$", r"\1 \2", last)
    return re.sub(r"^u_", "", last).replace("_", " ")


def draw(path, title, grid, die, step, scale_top, layout, worst, notes, pixels):
    import klayout.db as db
    import klayout.lay as lay

    width, height = die[2] - die[0], die[3] - die[1]
    per_um = min(pixels / height, 1.5 * pixels / width)
    line_um = 15 / per_um
    layout_db = db.Layout()
    layout_db.dbu = 0.001
    top = layout_db.create_cell("ir_map")
    steps = [layout_db.layer(index + 1, 0) for index in range(STEPS)]
    macro_fill = layout_db.layer(100, 0)
    outline = layout_db.layer(101, 0)
    fence = layout_db.layer(102, 0)
    text = layout_db.layer(103, 0)
    marker = layout_db.layer(104, 0)

    # drop bins, merged per colour step
    level = np.floor(np.nan_to_num(grid / scale_top, nan=-1.0) * STEPS).astype(int)
    level = np.where(np.isnan(grid), -1, np.clip(level, 0, STEPS - 1))
    for index in range(STEPS):
        region = db.Region()
        rows, columns = np.nonzero(level == index)
        for row, column in zip(rows, columns):
            x0, y0 = die[0] + column * step, die[1] + row * step
            region.insert(db.Box(int(x0 * 1000), int(y0 * 1000), int((x0 + step) * 1000), int((y0 + step) * 1000)))
        region.merge()
        top.shapes(steps[index]).insert(region)

    def label(x, y, words):
        top.shapes(text).insert(db.DText(words, db.DTrans(db.DVector(x, y))))

    def frame(box, thickness):
        corners = [db.DPoint(box[0], box[1]), db.DPoint(box[2], box[1]), db.DPoint(box[2], box[3]),
                   db.DPoint(box[0], box[3]), db.DPoint(box[0], box[1])]
        top.shapes(outline).insert(db.DPath(corners, thickness / per_um))

    frame(die, 2)
    for name, box in list(layout["srams"].items()) + list(layout["partitions"].items()):
        if name in layout["srams"]:
            top.shapes(macro_fill).insert(db.DBox(*box))
        frame(box, 1)
        label(box[0] + 6 / per_um, box[3] - 1.3 * line_um, short_name(name))
    stages = sorted((boxes[0], name) for name, boxes in layout["regions"].items() if name.startswith("vec_stage"))
    for number, (box, name) in enumerate(stages, 1):
        top.shapes(fence).insert(db.DBox(*box))
        label(box[0], box[3] + 4 / per_um, f"vec {number}")

    # worst spot
    size = 12 / per_um
    for start, end in (((-size, 0), (size, 0)), ((0, -size), (0, size))):
        top.shapes(marker).insert(db.DPath([db.DPoint(worst[0] + start[0], worst[1] + start[1]),
                                            db.DPoint(worst[0] + end[0], worst[1] + end[1])], 3 / per_um))

    # legend right of the die, sized in pixels
    key_x = die[2] + 30 / per_um
    key_size = 18 / per_um
    key_top = die[3] - 2 * line_um
    label(key_x, die[3] - line_um, "drop, % of supply")
    for index in range(STEPS):
        y = key_top - (STEPS - index) * key_size
        top.shapes(steps[index]).insert(db.DBox(key_x, y, key_x + key_size, y + key_size))
        label(key_x + key_size * 1.4, y + 4 / per_um,
              f"{scale_top * index / STEPS:.3f} - {scale_top * (index + 1) / STEPS:.3f}")
    below = key_top - STEPS * key_size - 1.4 * line_um
    extra = ["grey: SRAM, white: no cell", "cross: worst cell"]
    if layout["partitions"]:
        extra.append("partitions: on their own maps")
    extra += [""] + notes
    for index, words in enumerate(extra):
        label(key_x, below - index * line_um, words)
    label(die[0], die[3] + 1.2 * line_um, title)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                       ("text-lazy-rendering", "false"), ("text-visible", "true")):
        view.set_config(key, value)
    view.show_layout(layout_db, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame_colour, dither=0, width_px=1):
        properties = lay.LayerPropertiesNode()
        info = layout_db.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width_px
        properties.text_color = 0
        view.insert_layer(view.end_layers(), properties)

    for index in range(STEPS):
        shade = colour((index + 0.5) / STEPS)
        show(steps[index], shade, shade)
    show(macro_fill, 0xC8C8C8, 0xC8C8C8)
    show(outline, 0x000000, 0x000000)
    show(fence, 0x000000, 0x000000, dither=1, width_px=2)
    show(text, 0x000000, 0x000000)
    show(marker, 0xFF00FF, 0xFF00FF)

    lowest = min(die[1], below - len(extra) * line_um)
    shown = db.DBox(die[0] - 10 / per_um, lowest - 10 / per_um, key_x + 240 / per_um, die[3] + 2.8 * line_um)
    view.zoom_box(shown)
    view.save_image(str(path), int(round(shown.width() * per_um)), int(round(shown.height() * per_um)))


def signoff_run(report_path, def_path):
    """Name, version and verdict of the sign-off run; its inputs must hold this DEF."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"{report_path}: {error}")
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise ReadError(f"{def_path} is not the layout that {report_path} signed off")
    return f"sign-off {report.get('version', '?')} of {report.get('name', '?')}, {report.get('verdict', '?')}"


def read_power(path):
    power = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            raise ReadError(f"{path}:{number}: not understood: {line}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("rail", choices=("VDD", "VSS"))
    parser.add_argument("--signoff", type=Path, help="the level's sign-off run folder")
    parser.add_argument("--voltage", type=Path, help="voltage file, by default the run's ir/RAIL.voltage.csv")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the partitions that the level places")
    parser.add_argument("--limits", type=Path, help="the level's limits file, for the share of its drop limit")
    parser.add_argument("--out", type=Path, required=True, help="output stem; .png and .txt are written")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--bin", type=float, default=10.0, help="map bin in um")
    parser.add_argument("--pixels", type=int, default=1000, help="height of the die in the picture")
    parser.add_argument("--spots", type=int, default=5, help="hot spots listed, worst first")
    args = parser.parse_args()

    try:
        if args.voltage is None and args.signoff is None:
            raise ReadError("give --signoff or --voltage")
        voltage_path = args.voltage or args.signoff / "ir" / f"{args.rail}.voltage.csv"
        rows = read_voltages(voltage_path, args.supply, args.rail)
        layout = read_layout(args.def_path, args.lef)
        run = signoff_run(args.signoff / "report.json", args.def_path) if args.signoff else "no sign-off report"
        power = {}
        if args.signoff and (args.signoff / "power" / "instances.tsv").is_file():
            power = read_power(args.signoff / "power" / "instances.tsv")
        limit = None
        if args.limits:
            try:
                limit = tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"]
            except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
                raise ReadError(f"{args.limits}: no limits.ir_drop_pct ({error})")
    except (ReadError, lefdef.ReadError) as error:
        print(f"FAIL ir_map: {error}")
        return 1

    known = set(layout["masters"])
    missing = sorted({row[0] for row in rows} - known)
    if missing:
        print(f"FAIL ir_map: {len(missing)} instances of {voltage_path} are not in {args.def_path}, "
              f"such as {missing[0]}")
        return 1

    macros = set(layout["srams"]) | set(layout["partitions"])
    pins = [row for row in rows if row[0] in macros]
    cells = [row for row in rows if row[0] not in macros]
    names = [row[0] for row in cells]
    x = np.array([row[2] for row in cells])
    y = np.array([row[3] for row in cells])
    drop = np.array([row[4] for row in cells])
    percent = 100.0 / args.supply
    die = layout["die"]

    active = np.array([not layout["masters"][name].startswith(PASSIVE) for name in names])
    labels, order = assign_regions(names, layout)
    figures = region_figures(labels, order, names, active, x, y, drop, die, args.bin)
    worst = int(np.argmax(drop))
    worst_pct = drop[worst] * percent
    named = worst_active(np.ones(len(names), dtype=bool), active, drop)

    lines = [f"{args.level} {args.rail}: static drop on the workload power, {voltage_path}",
             f"run: {run}; supply {args.supply} V; {len(cells)} cell terminals, {len(pins)} macro supply pins",
             f"worst {1000 * drop[worst]:.3f} mV = {worst_pct:.4f}% ({POWER_SCALE * worst_pct:.4f}% at "
             f"{POWER_SCALE} times the power) at ({x[worst]:.1f}, {y[worst]:.1f}), {names[worst]}",
             f"worst cell that draws current: {names[named]} {drop[named] * percent:.4f}% "
             f"({x[named]:.1f}, {y[named]:.1f})",
             f"die: median {np.median(drop) * percent:.4f}%, 90th percentile {np.percentile(drop, 90) * percent:.4f}%"]
    if limit is not None:
        lines.append(f"share of the level's limit of {limit}% at the workload power: {100 * worst_pct / limit:.0f}%")
    p90 = float(np.percentile(drop, 90))
    lines += ["", f"{'region':44} {'cells':>6} {'worst_%':>8} {'x1.25_%':>8} {'median_%':>8} {'p90_%':>7} "
              f"{'around_%':>8} {'vs_p90':>6} {'power_mW':>8}  worst at"]
    for figure in figures:
        member = labels == figure["label"]
        watts = sum(power.get(name, 0.0) for name, chosen in zip(names, member) if chosen)
        lines.append(f"{figure['label']:44} {figure['cells']:6d} {figure['worst'] * percent:8.4f} "
                     f"{POWER_SCALE * figure['worst'] * percent:8.4f} {figure['median'] * percent:8.4f} "
                     f"{figure['p90'] * percent:7.4f} {figure['around'] * percent:8.4f} "
                     f"{figure['worst'] / p90 if p90 > 0 else float('nan'):6.2f} {1000 * watts:8.2f}  "
                     f"{figure['at']} {figure['at_drop'] * percent:.4f}% ({figure['x']:.1f}, {figure['y']:.1f})")
    spots = hot_spots(labels, names, active, x, y, drop, die, args.bin, args.spots)
    lines += ["", f"hot spots: connected {args.bin:g} um bins above the die's 99th percentile "
              f"({np.percentile(drop, 99) * percent:.4f}%), ring of {RING_UM:g} um around each",
              f"{'worst_%':>8} {'x1.25_%':>8} {'around_%':>8} {'excess':>7} {'cells':>6} {'extent_um':>19}  "
              f"{'region':40} worst at"]
    for spot in spots:
        box = spot["box"]
        lines.append(f"{spot['worst'] * percent:8.4f} {POWER_SCALE * spot['worst'] * percent:8.4f} "
                     f"{spot['around'] * percent:8.4f} {(spot['worst'] - spot['around']) * percent:7.4f} "
                     f"{spot['cells']:6d} {box[0]:5.0f}-{box[2]:<5.0f} {box[1]:4.0f}-{box[3]:<4.0f}  "
                     f"{spot['region']:40} {spot['at']} {spot['at_drop'] * percent:.4f}% "
                     f"({spot['x']:.1f}, {spot['y']:.1f})")
    lines += ["", f"{'macro supply pin':56} {'drop_mV':>8} {'drop_%':>8} {'x1.25_%':>8}"]
    for instance, terminal, pin_x, pin_y, value in sorted(pins):
        lines.append(f"{instance + '/' + terminal:56} {1000 * value:8.3f} {value * percent:8.4f} "
                     f"{POWER_SCALE * value * percent:8.4f}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    grid = worst_grid(x, y, drop, die, args.bin) * percent
    notes = [f"worst {worst_pct:.3f}% ({1000 * drop[worst]:.2f} mV)",
             f"x{POWER_SCALE}: {POWER_SCALE * worst_pct:.3f}%", f"at ({x[worst]:.0f}, {y[worst]:.0f}) um"]
    title = f"{args.level} {args.rail} static drop, workload power, % of {args.supply} V"
    try:
        draw(args.out.with_suffix(".png"), title, grid, die, args.bin, nice_top(worst_pct), layout,
             (x[worst], y[worst]), notes, args.pixels)
    except Exception as error:
        print(f"FAIL ir_map: picture not written: {error}")
        return 1
    args.out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
