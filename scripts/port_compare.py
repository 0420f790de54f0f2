#!/usr/bin/env python3
"""Compare two port traces of tch_top edge by edge and name the first difference."""

import argparse
import collections
import gzip
import string
import sys


def read_trace(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        header = handle.readline().split()
        if not header or header[0] != "ports":
            sys.exit(f"FAIL port_compare: {path}: no header line")
        ports = [(name, int(width)) for name, width in (field.split(":") for field in header[1:])]
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL port_compare: {path}:{number}: not understood")
            yield ports, number, fields


def bits(word):
    # a digit that is not hex is x or z in some of its bits, and stands for all four
    return "".join(format(int(digit, 16), "04b") if digit in string.hexdigits else digit.lower() * 4
                   for digit in word)


def shown(value):
    if set(value) <= {"0", "1"}:
        return format(int(value, 2), f"0{(len(value) + 3) // 4}x")
    return value


def differing_port(ports, word_a, word_b):
    bits_a, bits_b = bits(word_a), bits(word_b)
    start = len(bits_a) - sum(width for _, width in ports)
    for name, width in ports:
        a, b = bits_a[start:start + width], bits_b[start:start + width]
        if a != b:
            return f"{name} {shown(a)} against {shown(b)}"
        start += width
    return "no port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("trace")
    parser.add_argument("reference")
    parser.add_argument("--labels", default="gated,ungated")
    args = parser.parse_args()
    label, reference_label = args.labels.split(",")

    edges = collections.Counter()
    trace = read_trace(args.trace)
    reference = read_trace(args.reference)
    for a, b in zip(trace, reference):
        ports, number, (time_a, clock_a, word_a) = a
        _, _, (time_b, clock_b, word_b) = b
        if (time_a, clock_a) != (time_b, clock_b):
            print(f"FAIL port_compare: run {args.run}: edges part at line {number}, "
                  f"{clock_a} at {time_a} ns in {label}, {clock_b} at {time_b} ns in {reference_label}")
            return 1
        if word_a != word_b:
            print(f"FAIL port_compare: run {args.run}: {clock_a} edge at {time_a} ns: "
                  f"{differing_port(ports, word_a, word_b)} ({label} against {reference_label})")
            return 1
        edges[clock_a] += 1

    # the shorter trace is exhausted; the other must be too
    rest = [name for name, stream in ((label, trace), (reference_label, reference)) if next(stream, None)]
    if rest:
        print(f"FAIL port_compare: run {args.run}: {rest[0]} goes on after {sum(edges.values())} edges")
        return 1
    if not edges:
        print(f"FAIL port_compare: run {args.run}: no edge in either trace")
        return 1

    counts = ", ".join(f"{clock} {edges[clock]}" for clock in ("clk_core", "rx_clk", "scan_clk"))
    print(f"port_compare: run {args.run}: every port equal on {sum(edges.values())} edges ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
