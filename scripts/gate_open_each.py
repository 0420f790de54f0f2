#!/usr/bin/env python3
"""Hold one gate of each group open at a time and compare the ports with the gated build."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys


def gate_groups(program, work):
    listing = subprocess.run([program, "+test=phases", "+gate_list", f"+port_trace={work}/list.trace"],
                             capture_output=True, text=True).stdout
    groups = {}
    for line in listing.splitlines():
        if line.startswith("GATE "):
            path = line.split()[1].removesuffix(".unnamedblk1").removesuffix(".u_icg")
            group = re.sub(r"\[\d+\]", "[i]", re.sub(r"u_lane\d\.", "u_laneN.", path.removeprefix("tch_tb.dut.")))
            groups.setdefault(group, []).append(path)
    return groups


def run_one(program, work, reference, group, path, run):
    name = re.sub(r"[^A-Za-z0-9]+", "_", group).strip("_")
    trace = work / f"{name}.{run}.trace"
    log = work / f"{name}.{run}.log"
    with open(log, "w") as handle:
        subprocess.run([program, f"+test={run}", f"+gate_open={path}.", f"+port_trace={trace}"],
                       stdout=handle, stderr=subprocess.STDOUT)
    verdict = "PASS" if "BENCH PASS" in log.read_text(errors="replace") else "FAIL"
    compare = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("port_compare.py")), run,
                              str(trace), str(reference / f"{run}.trace.gz"), "--labels", "open,gated"],
                             capture_output=True, text=True).stdout.strip()
    trace.unlink()
    if compare.startswith("port_compare"):
        return group, run, f"bench {verdict}, ports equal"
    detail = compare.split(": ", 2)[-1].removesuffix(" (open against gated)")
    return group, run, f"bench {verdict}, {detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program")
    parser.add_argument("reference", help="folder of the gated build's traces")
    parser.add_argument("work")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    groups = gate_groups(args.program, work)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_one, args.program, work, pathlib.Path(args.reference), group, paths[0], run)
                for group, paths in sorted(groups.items()) for run in args.runs]
        results = {(group, run): text for group, run, text in (job.result() for job in jobs)}

    changed = 0
    for group, paths in sorted(groups.items()):
        texts = [results[group, run] for run in args.runs]
        if any("ports equal" not in text or "FAIL" in text for text in texts):
            changed += 1
        print(f"{group} ({len(paths)} gates, {paths[0].removeprefix('tch_tb.dut.')} open)")
        for run, text in zip(args.runs, texts):
            print(f"  {run}: {text}")
    print(f"gate_open_each: {changed} of {len(groups)} groups change the ports or the bench when one gate is open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
