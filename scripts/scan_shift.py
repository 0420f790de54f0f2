#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist, against the flow's chain report.

prepare writes the simulator's arguments into the run folder, and judge reads
its log: python3 scripts/scan_shift.py prepare tch_top build/simchk/scan/tch_top
"""

import re
import sys
from pathlib import Path

import netlist_sim
from netlist_sim import HARNESS, ROOT, fail, need

# the chains of each level, by port; the top also shifts the lanes' chains
# through its four lane instances
PORTS = {"tch_lane": range(0, 4), "tch_top": range(16, 20)}
CHAIN = re.compile(r"^scan: chain (\d+) has (\d+) flops\b", re.M)


def chain_lengths(report, ports):
    found = {}
    for port, length in CHAIN.findall(need(report).read_text()):
        if int(port) in found:
            fail(f"{report} reports chain {port} twice")
        found[int(port)] = int(length)
    if sorted(found) != list(ports):
        fail(f"{report} reports chains {sorted(found)}, not {list(ports)}")
    return found


def prepare(args):
    build = ROOT / "build"
    report = args.report or build / args.level / "place.log"
    lengths = chain_lengths(report, PORTS[args.level])
    files = netlist_sim.netlists(args)
    if args.level == "tch_top":
        lane = chain_lengths(args.lane_report or build / "tch_lane" / "place.log", PORTS["tch_lane"])
        for k in range(4):
            for port, length in lane.items():
                lengths[4 * k + port] = length
        top = "top_scan_tb"
    else:
        top = "lane_scan_tb"
    files += [HARNESS / "scan_shift_check.sv", HARNESS / f"{top}.sv"]
    plusargs = [f"+length_{port}={length}" for port, length in sorted(lengths.items())]
    netlist_sim.write_arguments(args.out, top, files, plusargs)
    print(f"scan shift {args.level}: {len(lengths)} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, from {report}")
    return 0


if __name__ == "__main__":
    parser, setup = netlist_sim.command_line(__doc__)
    setup.add_argument("--report", type=Path, help="the level's chain report, by default its place log")
    setup.add_argument("--lane-report", type=Path, help="the lane's chain report for the top")
    sys.exit(netlist_sim.run(parser, prepare, "SCAN SHIFT"))
