#!/usr/bin/env python3
"""Fail where a mode's constraints hold anything but a port constant.

A constant set on a register's output does not pass the register, so the
only effect is to drop the paths from that pin; a signal that switches at
speed must be timed instead. Every set_case_analysis must name ports alone.
"""

import argparse
import re
import sys

CASE = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+(.*?)\s*$")
PORTS = re.compile(r"^\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]$")
ASSIGN = re.compile(r"^\s*set\s+(\w+)\s+(.*?)\s*$")


def check(path):
    problems = []
    variables = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            code = line.split("#", 1)[0]
            assign = ASSIGN.match(code)
            if assign:
                variables[assign.group(1)] = assign.group(2)
            if "set_case_analysis" not in code:
                continue
            case = CASE.match(code)
            if not case:
                problems.append(f"{path}:{number}: unparsed set_case_analysis: {line.strip()}")
                continue
            target = case.group(2)
            if target.startswith("$"):
                target = variables.get(target[1:], target)
            if not PORTS.match(target):
                problems.append(f"{path}:{number}: constant on {target}, not on ports")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    problems = []
    for path in args.sdc:
        problems += check(path)
    for problem in problems:
        print(problem)
    if problems:
        print(f"sdc-constants: FAIL, {len(problems)} constants not on ports")
        return 1
    print(f"sdc-constants: PASS, {len(args.sdc)} files, every constant on ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
