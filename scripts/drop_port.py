#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into wires.

usage: drop_port.py TOP IN.v OUT.v PORT...
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_port: module {top} not found in {source}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_port: module {top} has no end in {source}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_port: {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)

    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_port: no single output declaration of {port} in {top}")

    text = text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]
    open(target, "w").write(text)


main()
