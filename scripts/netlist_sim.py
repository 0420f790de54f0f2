"""Inputs and verdicts of the project's own netlist simulations."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb" / "netlist"
SRAMS = ("512x64", "256x32", "512x32")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def kit_models():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [kit / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    return [need(model) for model in models]


# case files: one edit a line, "open INSTANCE PIN" or "tie INSTANCE PIN VALUE",
# with "level" and "netlist" naming the run and the netlist that is edited
def read_case(path):
    case = {"edits": [], "path": Path(path)}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("level", "netlist", "expect") and len(words) == 2:
            case[words[0]] = words[1]
        elif words[0] == "open" and len(words) == 3:
            case["edits"].append((words[1], words[2], ""))
        elif words[0] == "tie" and len(words) == 4:
            case["edits"].append((words[1], words[2], words[3]))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("level", "netlist", "expect"):
        if key not in case:
            fail(f"{path}: no '{key}' line")
    if case["expect"] not in ("pass", "fail"):
        fail(f"{path}: expect is pass or fail, not {case['expect']}")
    if not case["edits"]:
        fail(f"{path}: no edit")
    return case


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def edit_netlist(source, target, edits):
    text = need(source).read_text()
    names = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        names.setdefault(match.group(2).lstrip("\\"), match)
    for pattern, pin, value in edits:
        wanted = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [name for name in names if wanted.match(name)]
        if len(found) != 1:
            fail(f"{pattern} matches {len(found)} instances of {source}, not one")
        start = names[found[0]].start()
        end = text.index(");", start) + 2
        body = text[start:end]
        connection = re.compile(r"\." + re.escape(pin) + r"\([^()]*\)")
        if len(connection.findall(body)) != 1:
            fail(f"{found[0]} has no pin {pin} in {source}")
        body = connection.sub(f".{pin}({value})", body)
        text = text[:start] + body + text[end:]
        print(f"{target.name}: {found[0]} pin {pin} {'tied to ' + value if value else 'left open'}")
    target.write_text(text)
    return target


def write_arguments(out, top, files, plusargs):
    lines = ["--timescale 1ns/1ps"]
    lines += [f"-v {model}" for model in kit_models()]
    lines += [str(need(path)) for path in files]
    lines += [f"--top {top}"] + plusargs
    (out / "args.f").write_text("\n".join(lines) + "\n")
    (out / "started").write_text(f"{time.time()}\n")


# the run passes on exit 0 with its pass line and no fail line; a case passes
# when the run failed on its fail line and did not crash or time out
def judge(out, word, label):
    out = Path(out)
    log = need(out / "sim.log").read_text()
    status = need(out / "sim.status").read_text().strip()
    expect = (out / "expect").read_text().strip() if (out / "expect").is_file() else "pass"
    seconds = time.time() - float(need(out / "started").read_text())
    passed = re.findall(rf"^{word} PASS: (.*)$", log, re.M)
    failed = re.findall(rf"{word} FAIL: (.*)$", log, re.M)
    broken = re.findall(rf"{word} ERROR: (.*)$", log, re.M)
    if broken:
        verdict = f"could not check: {broken[0]}"
    elif status == "124":
        verdict = "timed out"
    elif not status.isdigit():
        verdict = f"exit status '{status}'"
    elif expect == "pass" and status == "0" and passed and not failed:
        verdict = ""
    elif expect == "fail" and status == "1" and failed and not passed:
        verdict = ""
    elif failed:
        verdict = f"failed: {failed[0]}"
    elif passed:
        verdict = f"passed with exit status {status}"
    else:
        verdict = f"ended with exit status {status} and no verdict line"
    if expect == "fail" and not verdict:
        print(f"{label}: failed on the case as it should: {failed[0]} ({seconds:.0f} s)")
        return 0
    if expect == "fail":
        verdict = f"the case was expected to fail the check, but the run {verdict or 'passed'}"
    if verdict:
        print(f"{label}: {verdict} ({seconds:.0f} s, log {out / 'sim.log'})", file=sys.stderr)
        return 1
    print(f"{label}: pass, {passed[0]} ({seconds:.0f} s)")
    return 0


def command_line(description):
    parser = argparse.ArgumentParser(description=description)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the run's arguments")
    setup.add_argument("level", choices=("tch_lane", "tch_top"))
    setup.add_argument("out", type=Path, help="run folder")
    setup.add_argument("--netlist", type=Path, help="the level's netlist, by default the finish stage's")
    setup.add_argument("--lane-netlist", type=Path, help="the lane's netlist for the top")
    setup.add_argument("--case", type=Path, help="case file whose edits make a netlist copy")
    verdict = commands.add_parser("judge", help="read the log of the run")
    verdict.add_argument("out", type=Path, help="run folder")
    return parser, setup


def run(parser, prepare, word):
    args = parser.parse_args()
    try:
        if args.command == "judge":
            return judge(args.out, word, f"{word.lower()} {args.out.name}")
        args.out.mkdir(parents=True, exist_ok=True)
        for stale in ("sim.log", "sim.status", "started", "expect"):
            (args.out / stale).unlink(missing_ok=True)
        return prepare(args)
    except CheckError as error:
        print(f"{word.lower()}: {error}", file=sys.stderr)
        return 1


def netlists(args):
    """The level's netlists, the top's first, after the case's edits."""
    level = args.netlist or ROOT / "build" / args.level / f"{args.level}.v"
    files = {args.level: need(level)}
    if args.level == "tch_top":
        files["tch_lane"] = need(args.lane_netlist or ROOT / "build" / "tch_lane" / "tch_lane.v")
    expect = "pass"
    if args.case:
        case = read_case(args.case)
        if case["level"] != args.level or case["netlist"] not in files:
            fail(f"{args.case} is a case of {case['level']} on the {case['netlist']} netlist")
        target = args.out / f"{case['netlist']}_case.v"
        files[case["netlist"]] = edit_netlist(files[case["netlist"]], target, case["edits"])
        expect = case["expect"]
    (args.out / "expect").write_text(expect + "\n")
    return list(files.values())
