#!/usr/bin/env python3
"""Gate on a level's last routed stage, the ECO: router DRC, slack, unrouted nets and supply connections.

Items are LEVEL.route.ITEM, project keys without a colon,, with ITEM one of drc, setup, hold, unrouted and
supply. A failing item passes the gate when tb/pending lists it (a key,
with * allowed in the level and the item, then the reason), and a row of this
level's route items under which nothing fails is a failure of its own.
"""

import argparse
import fnmatch
import os
import re
import sys

ITEMS = ("drc", "setup", "hold", "unrouted", "supply")
STAGE = "eco"
DRC_REPORT_CAP = 20000


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise ValueError(f"{path}: {error}")


def drc_item(build):
    log = read(os.path.join(build, f"{STAGE}.log"))
    if "DRT-0198" not in log:
        raise ValueError(f"{STAGE}.log: the detailed route did not complete (no DRT-0198)")
    counts = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", log)
    if not counts:
        raise ValueError(f"{STAGE}.log: no violation count (DRT-0199)")
    final = int(counts[-1])
    report = read(os.path.join(build, f"{STAGE}_drc.rpt"))
    listed = len(re.findall(r"^violation type:", report, re.M))
    other = [line for line in report.splitlines()
             if line.strip() and not re.match(r"(violation type:|\s+srcs:|\s+bbox =)", line)]
    if other:
        raise ValueError(f"{STAGE}_drc.rpt: line not understood: {other[0]}")
    if (final == 0) != (listed == 0) or listed > max(final, DRC_REPORT_CAP):
        raise ValueError(f"{STAGE}.log counts {final} violations, {STAGE}_drc.rpt lists {listed}")
    text = f"{final} router violations"

    # the finish stage checks the routed design again; its report counts
    # once the finish database is no older than the routed one
    finish = os.path.join(build, "finish.odb")
    if os.path.exists(finish) and os.path.getmtime(finish) >= os.path.getmtime(os.path.join(build, f"{STAGE}.odb")):
        report = read(os.path.join(build, "finish_drc.rpt"))
        checked = len(re.findall(r"^violation type:", report, re.M))
        if report.strip() and not checked:
            raise ValueError("finish_drc.rpt: no violation read from a report that is not empty")
        final += checked
        text += f", {checked} in the finish stage's check"
    return final == 0, text


def slack_items(build):
    report = read(os.path.join(build, f"{STAGE}.rpt"))
    figures = {}
    for key, pattern in (("setup", r"^worst slack max (\S+)"), ("tns", r"^tns max (\S+)"),
                         ("hold", r"^worst slack min (\S+)")):
        match = re.search(pattern, report, re.M)
        if not match:
            raise ValueError(f"{STAGE}.rpt: no line '{pattern[1:-5]}'")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise ValueError(f"{STAGE}.rpt: '{match.group(0)}' not understood")
    return {"setup": (figures["setup"] >= 0, f"WNS {figures['setup']:.3f} ns, TNS {figures['tns']:.3f} ns"),
            "hold": (figures["hold"] >= 0, f"WNS {figures['hold']:.3f} ns")}


def connect_items(path):
    text = read(path)
    counts = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) < 2 or not fields[1].isdigit():
            raise ValueError(f"{path}: line not understood: {line}")
        counts[fields[0]] = (int(fields[1]), " ".join(fields[2:6]))
    for key in ("unrouted", "unconnected_supply", "broken_supply"):
        if key not in counts:
            raise ValueError(f"{path}: no {key} line")
    unrouted, examples = counts["unrouted"]
    floating, pins = counts["unconnected_supply"]
    broken, nets = counts["broken_supply"]
    def listed(count, what, names):
        return f"{count} {what} ({names})" if names else f"{count} {what}"
    return {"unrouted": (unrouted == 0, listed(unrouted, "signal nets without wires", examples)),
            "supply": (floating == 0 and broken == 0, listed(floating, "supply pins on no net", pins) + ", "
                       + listed(broken, "supply nets in pieces", nets))}


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise ValueError(f"{path}:{number}: a row needs a key and a reason")
        rows.append((fields[0], fields[1]))
    return rows


def covers(key, item):
    parts = key.split(".")
    wanted = item.split(".")
    if len(parts) == 2:
        parts.append("*")
    if len(parts) != 3:
        return False
    return (fnmatch.fnmatchcase(wanted[0], parts[0]) and parts[1] == wanted[1]
            and fnmatch.fnmatchcase(wanted[2], parts[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--build", help="the level's build folder, default build/LEVEL")
    parser.add_argument("--connect", help="the level's route_connect.txt, default build/physchk/LEVEL/route_connect.txt")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--stage", default="eco", help="the routed stage whose report and log are read")
    args = parser.parse_args()
    global STAGE
    STAGE = args.stage
    build = args.build or os.path.join("build", args.level)
    connect = args.connect or os.path.join("build", "physchk", args.level, "route_connect.txt")

    results = {}
    for name, reader, source in (("drc", drc_item, build), ("slack", slack_items, build),
                                 ("connect", connect_items, connect)):
        try:
            found = reader(source)
        except ValueError as error:
            found = {"drc": ["drc"], "slack": ["setup", "hold"], "connect": ["unrouted", "supply"]}[name]
            found = {item: (False, f"cannot be judged: {error}") for item in found}
        if isinstance(found, tuple):
            found = {"drc": found}
        results.update(found)
    try:
        pending = read_pending(args.pending)
    except ValueError as error:
        print(f"FAIL {args.level}.route.pending {error}")
        return 1

    failures = 0
    for item in ITEMS:
        ok, text = results[item]
        key = f"{args.level}.route.{item}"
        listed = [reason for row, reason in pending if covers(row, key)]
        judged = "cannot be judged" in text
        if ok:
            print(f"PASS {key} {text}")
        elif listed and not judged:
            print(f"OPEN {key} {text} (pending: {listed[0]})")
        else:
            print(f"FAIL {key} {text}")
            failures += 1
    for row, reason in pending:
        name = row.split(".")[0]
        if name == args.level and row.split(".")[1:2] == ["route"]:
            if not any(covers(row, f"{args.level}.route.{item}") and not results[item][0] for item in ITEMS):
                print(f"FAIL {row} is pending, but nothing under it fails: remove the row")
                failures += 1
    print(f"ci_gate {args.level}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
