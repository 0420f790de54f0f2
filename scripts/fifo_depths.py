#!/usr/bin/env python3
"""Table of the bench's verdicts and figures at each FIFO depth of a sweep."""

import argparse
import pathlib
import re
import sys

CYCLES = re.compile(r"^NOTE  (\d+) core cycles, (\d+) DUT cycles")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)")
TARGET_LATENCY = re.compile(r"^NOTE  mean read latency (\S+) cycles at FILL_TARGET (\d+)")
MINIMUM_LATENCY = re.compile(r"^NOTE  mean read latency (\S+) cycles at minimum fill")
RESTART_LATENCY = re.compile(r"^NOTE  read latency over the restarts (\d+) \.\. (\d+) cycles, (\d+) idle skips")
# the RTL's own message when it refuses a depth; the run's log is then the build log
REFUSED = re.compile(r"FIFO_DEPTH = \d+ is refused: .*")


def read_log(path):
    result = {"verdict": "no verdict", "figures": {}, "first_error": None}
    if not path.exists():
        result["verdict"] = "no log"
        return result
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            result["verdict"] = line
        elif (match := REFUSED.search(line)) and result["verdict"] == "no verdict":
            result["verdict"] = "refused"
            result["first_error"] = match.group(0)
        elif line.startswith("ERROR") and result["first_error"] is None:
            result["first_error"] = line
        elif match := CYCLES.match(line):
            result["figures"]["core_cycles"] = match.group(1)
            result["figures"]["dut_cycles"] = match.group(2)
        elif match := FIGURE.match(line):
            result["figures"][match.group(1)] = match.group(2)
        elif match := TARGET_LATENCY.match(line):
            result["figures"][f"mean_latency_target{int(match.group(2)):02d}"] = match.group(1)
        elif match := MINIMUM_LATENCY.match(line):
            result["figures"]["mean_latency_minimum_fill"] = match.group(1)
        elif match := RESTART_LATENCY.match(line):
            result["figures"]["restart_latency_min"] = match.group(1)
            result["figures"]["restart_latency_max"] = match.group(2)
            result["figures"]["restart_idle_skips"] = match.group(3)
    return result


def verdict_word(verdict):
    if verdict.startswith("BENCH"):
        return verdict.split()[1]
    return "refused" if verdict == "refused" else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sweep")
    parser.add_argument("--depths", nargs="+", type=int, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    args = parser.parse_args()

    failed = 0
    refused = set()
    for run in args.runs:
        logs = {depth: read_log(pathlib.Path(args.sweep, str(depth), f"{run}.log")) for depth in args.depths}
        print(f"run {run}")
        print("  " + "FIFO_DEPTH".ljust(28) + "".join(str(depth).rjust(12) for depth in args.depths))
        print("  " + "verdict".ljust(28) + "".join(verdict_word(logs[depth]["verdict"]).rjust(12)
                                                   for depth in args.depths))
        names = sorted({name for log in logs.values() for name in log["figures"]})
        for name in names:
            values = [logs[depth]["figures"].get(name, "-") for depth in args.depths]
            # per-lane duties are many and never differ between depths, so only their changes are listed
            if name.startswith("duty_") and len(set(values)) == 1:
                continue
            print("  " + name.ljust(28) + "".join(value.rjust(12) for value in values))
        for depth in args.depths:
            if logs[depth]["verdict"] == "refused":
                failed += 1
                refused.add(depth)
                print(f"FAIL fifo_depths: FIFO_DEPTH {depth}, run {run}: refused at elaboration: "
                      f"{logs[depth]['first_error']}")
            elif logs[depth]["verdict"] != "BENCH PASS":
                failed += 1
                print(f"FAIL fifo_depths: FIFO_DEPTH {depth}, run {run}: {logs[depth]['verdict']}; "
                      f"first error: {logs[depth]['first_error']}")
    total = len(args.depths) * len(args.runs)
    summary = f"fifo_depths: {total - failed} of {total} runs end in BENCH PASS"
    if refused:
        summary += "; refused at elaboration: FIFO_DEPTH " + ", ".join(str(depth) for depth in sorted(refused))
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
