#!/usr/bin/env python3
"""Four-state reset check: no control output unknown after both resets.

prepare writes the simulator's arguments into the run folder, and judge reads
its log: python3 scripts/reset_x.py prepare tch_top build/simchk/reset/tch_top,
or with --rtl FILE... for the RTL in place of the netlists.
"""

import sys
from pathlib import Path

import netlist_sim
from netlist_sim import HARNESS, fail

HARNESSES = {"tch_lane": "lane_reset_tb", "tch_top": "top_reset_tb"}


def prepare(args):
    top = HARNESSES[args.level]
    if args.rtl:
        if args.netlist or args.lane_netlist or args.case:
            fail("--rtl takes no netlist and no case")
        (args.out / "expect").write_text("pass\n")
        files = args.rtl
        source = "RTL"
    else:
        files = netlist_sim.netlists(args)
        source = "netlist " + ", ".join(str(path) for path in files)
    files += [HARNESS / "reset_check_pkg.sv", HARNESS / "reset_sequence.sv", HARNESS / f"{top}.sv"]
    netlist_sim.write_arguments(args.out, top, files, [])
    print(f"reset x {args.level}: {source}")
    return 0


if __name__ == "__main__":
    parser, setup = netlist_sim.command_line(__doc__)
    setup.add_argument("--rtl", type=Path, nargs="+", help="RTL files in compile order, in place of the netlists")
    sys.exit(netlist_sim.run(parser, prepare, "RESET X"))
