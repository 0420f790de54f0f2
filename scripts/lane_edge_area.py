#!/usr/bin/env python3
"""Minimum metal area along the lanes' edges in the top's full GDS.

The top's DRC reads each lane as a block and keeps only a band of its wires
along the edges, without their via pads. This check reads the merged GDS with
every level's shapes, vias included, and holds each metal polygon that
touches a band along a lane's edge to the kit's minimum area.

    scripts/lane_edge_area.py --gds build/tch_top/final.gds
    scripts/lane_edge_area.py --case tests/cases/lane_edge_area_small.txt
"""

import argparse
import sys

import klayout.db as db

# layer, datatype and minimum area in um2 (M1.d, M2.d, M3.d, M4.d)
METALS = {"Metal1": (8, 0, 0.09), "Metal2": (10, 0, 0.144), "Metal3": (30, 0, 0.144), "Metal4": (50, 0, 0.144)}
BAND_UM = 5.0


def small_polygons(regions, lanes, dbu):
    """Yield (layer, area, box) for merged polygons under the minimum area near a lane edge."""
    band_dbu = int(round(BAND_UM / dbu))
    for name, (_, _, limit) in METALS.items():
        merged = regions[name].merged()
        for lane in lanes:
            inner = db.Region(lane.enlarged(-band_dbu, -band_dbu))
            band = db.Region(lane) - inner
            for polygon in merged.interacting(band).each():
                area = polygon.area() * dbu * dbu
                if area < limit - 1e-9:
                    yield name, area, polygon.bbox().to_dtype(dbu)


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    lane_cell = layout.cell("tch_lane")
    if lane_cell is None:
        raise SystemExit(f"FAIL lane_edge_area: {path} has no cell tch_lane")
    lanes = []
    for instance in top.each_inst():
        if instance.cell_index == lane_cell.cell_index():
            lanes.append(instance.bbox())
    if not lanes:
        raise SystemExit(f"FAIL lane_edge_area: {path} places no tch_lane")
    band_dbu = int(round(BAND_UM / layout.dbu))
    regions = {}
    for name, (layer, datatype, _) in METALS.items():
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            for lane in lanes:
                reach = 2 * band_dbu
                strips = [
                    db.Box(lane.left - reach, lane.bottom - reach, lane.left + reach, lane.top + reach),
                    db.Box(lane.right - reach, lane.bottom - reach, lane.right + reach, lane.top + reach),
                    db.Box(lane.left - reach, lane.bottom - reach, lane.right + reach, lane.bottom + reach),
                    db.Box(lane.left - reach, lane.top - reach, lane.right + reach, lane.top + reach),
                ]
                for strip in strips:
                    region.insert(db.Region(top.begin_shapes_rec_touching(index, strip)))
        regions[name] = region
    return regions, lanes, layout.dbu


def read_case(path):
    """A case: 'lane X1 Y1 X2 Y2' and 'LAYER X1 Y1 X2 Y2' lines in um."""
    dbu = 0.001
    lanes = []
    regions = {name: db.Region() for name in METALS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"FAIL lane_edge_area: {path}:{number}: five fields expected")
            x1, y1, x2, y2 = (int(round(float(value) / dbu)) for value in fields[1:])
            if fields[0] == "lane":
                lanes.append(db.Box(x1, y1, x2, y2))
            elif fields[0] in METALS:
                regions[fields[0]].insert(db.Box(x1, y1, x2, y2))
            else:
                raise SystemExit(f"FAIL lane_edge_area: {path}:{number}: unknown layer {fields[0]}")
    if not lanes:
        raise SystemExit(f"FAIL lane_edge_area: {path} names no lane")
    return regions, lanes, dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--case")
    args = parser.parse_args()
    regions, lanes, dbu = read_gds(args.gds) if args.gds else read_case(args.case)
    shapes = sum(region.count() for region in regions.values())
    if shapes == 0:
        print("FAIL lane_edge_area: no metal shape near a lane edge was read")
        return 1
    misses = list(small_polygons(regions, lanes, dbu))
    for name, area, box in misses:
        print(f"FAIL lane_edge_area: {name} polygon of {area:.3f} um2 at {box}")
    print(f"{'FAIL' if misses else 'PASS'} lane_edge_area: {len(misses)} polygons under the minimum area "
          f"within {BAND_UM} um of {len(lanes)} lane edges, {shapes} shapes read")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
