#!/usr/bin/env python3
"""Utilization of one level from its finish DEF.

Utilization is the standard-cell area over the area left to standard cells:
the placement rows, which the floorplan cuts around every macro and its halo,
less the hard placement blockages over them (the keep-out on each SRAM's pin
edge). Soft blockages, the port band, the edge strips and the channels
between the lanes count as rows. Fill and decap cells are not counted;
antenna diodes, ties and clock and repair buffers are. The top's lanes are
macros there, since each lane is judged on its own DEF. This is the measure
that the specification defines (Floorplan results).
"""

import argparse
import sys

from lefdef import ReadError, clip, placed_box, read_def, read_lef, union_area

TARGET_PCT = 62.0
TOLERANCE_PCT = 1.0


def utilization(design, macros, sites):
    unplaced = [c["name"] for c in design["components"] if c["status"] not in ("PLACED", "FIXED", "COVER")]
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in macros})
    if unplaced:
        raise ReadError(f"{len(unplaced)} components are not placed, e.g. {unplaced[0]}")
    if unknown:
        raise ReadError(f"masters without a LEF: {' '.join(unknown[:5])}")
    if not design["rows"]:
        raise ReadError("the DEF has no rows")

    row_boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise ReadError(f"site {row['site']} is in no LEF")
        site_width, site_height = sites[row["site"]]
        width = (row["count_x"] - 1) * row["step_x"] + site_width if row["count_x"] > 1 else site_width
        height = (row["count_y"] - 1) * row["step_y"] + site_height if row["count_y"] > 1 else site_height
        row_boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes)

    blocked = 0.0
    for box in row_boxes:
        inside = [part for part in (clip(blockage, box) for blockage in design["blockages"]) if part]
        if inside:
            blocked += union_area(inside)
    free_area = row_area - blocked

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for component in design["components"]:
        kind, width, height = macros[component["master"]]
        if kind.startswith("BLOCK") or kind.startswith("PAD"):
            macro_area += width * height
        elif kind.startswith("CORE") and kind != "CORE SPACER" and "decap" not in component["master"]:
            cell_area += width * height
            cells += 1
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"cells": cells, "cell_area_um2": cell_area, "macro_area_um2": macro_area,
            "core_area_um2": core_area, "row_area_um2": row_area, "blocked_um2": blocked,
            "free_area_um2": free_area, "utilization_pct": 100.0 * cell_area / free_area,
            "core_utilization_pct": 100.0 * (cell_area + macro_area) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT)
    args = parser.parse_args()
    try:
        macros, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        figures = utilization(design, macros, sites)
    except ReadError as error:
        print(f"FAIL utilization: {error}")
        return 1
    name = design["design"] or args.def_file
    print(f"{name}: {figures['cells']} standard cells, {figures['cell_area_um2']:.0f} um2")
    print(f"{name}: rows {figures['row_area_um2']:.0f} um2, less {figures['blocked_um2']:.0f} um2 under "
          f"placement blockages, leave {figures['free_area_um2']:.0f} um2")
    print(f"{name}: cells and macros over the core box: "
          f"{figures['core_utilization_pct']:.1f}% of {figures['core_area_um2']:.0f} um2 (not judged)")
    ok = abs(figures["utilization_pct"] - args.target) <= args.tolerance
    print(f"{'PASS' if ok else 'FAIL'} utilization: {figures['utilization_pct']:.1f}% "
          f"(target {args.target:.0f}% +- {args.tolerance:.0f})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
