#!/usr/bin/env python3
"""Plan of a saturating-counter change on a routed netlist.

For each counter (a register name whose bits are NAME[0] to NAME[N-1]) the
script finds the combinational logic that feeds only the counter's D pins,
the nets that enter that logic from elsewhere (the counter's own outputs
aside), and the values of those nets under which the counter keeps its
state, evaluating the cells' Liberty functions. The plan names, for each
counter, its output nets in bit order and each entering net with its value
and the pins inside the logic that read it. A counter whose logic can't be
cut so, or that has no such values, fails.
"""

import argparse
import itertools
import random
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
REGISTER = re.compile(r"^sg13g2_s?dfr")


def read_liberty(path):
    """Returns {cell: (output pin, function)} for single-output combinational cells."""
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        if "ff (" in body or "latch (" in body or "statetable" in body:
            continue
        outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*\"?output\"?\s*;"
                             r"(?:[^{}]|\{[^{}]*\})*?function\s*:\s*\"([^\"]+)\"", body)
        if len(outputs) == 1:
            functions[cell] = outputs[0]
    if not functions:
        raise SystemExit(f"eco-plan: no cell function read from {path}")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    return compile(f"({expression}) & 1", text, "eval")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items() if net})
    if not instances:
        raise SystemExit(f"eco-plan: no instance read from {path}")
    return instances


def plan_counter(name, instances, functions, driver, loads, rng):
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]")
    flops = {}
    for instance, (cell, pins) in instances.items():
        match = pattern.match(instance)
        if match and REGISTER.match(cell):
            flops[int(match.group(1))] = instance
    width = len(flops)
    if width == 0 or sorted(flops) != list(range(width)):
        raise SystemExit(f"eco-plan: the bits of {name} are not 0 to N-1: {sorted(flops)}")
    outputs = [instances[flops[bit]][1]["Q"] for bit in range(width)]
    inputs = [instances[flops[bit]][1]["D"] for bit in range(width)]
    d_pins = {(flops[bit], "D") for bit in range(width)}

    def combinational(instance):
        return instance is not None and instances[instance][0] in functions \
            and not instances[instance][0].startswith("sg13g2_tie")

    # logic cone of the D pins, then only the gates that feed nothing else
    cone = set()
    front = list(inputs)
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source and combinational(source[0]) and net not in outputs:
            cone.add(source[0])
            front.extend(net_in for pin, net_in in instances[source[0]][1].items() if pin not in OUTPUT_PINS)
    changed = True
    while changed:
        changed = False
        for gate in list(cone):
            net = instances[gate][1][functions[instances[gate][0]][0]]
            if any(load not in cone and (load, pin) not in d_pins for load, pin in loads.get(net, [])):
                cone.discard(gate)
                changed = True
    cone_outputs = {instances[gate][1][functions[instances[gate][0]][0]]: gate for gate in cone}
    for net in inputs:
        if net not in cone_outputs and net not in outputs:
            raise SystemExit(f"eco-plan: {name}: D net {net} is not driven from the counter's own logic")

    # entering nets, constants aside
    entering = {}
    constants = {}
    for gate in sorted(cone):
        for pin, net in instances[gate][1].items():
            if pin in OUTPUT_PINS or net in cone_outputs or net in outputs:
                continue
            source = driver.get(net)
            if source and instances[source[0]][0].startswith("sg13g2_tie"):
                constants[net] = 1 if "tiehi" in instances[source[0]][0] else 0
                continue
            if net in ("1'b0", "1'b1"):
                constants[net] = int(net[-1])
                continue
            entering.setdefault(net, []).append((gate, pin))
    if not entering:
        raise SystemExit(f"eco-plan: {name}: no event net enters the counter's logic")
    if len(entering) > 6:
        raise SystemExit(f"eco-plan: {name}: {len(entering)} entering nets, too many to search")

    # evaluation order
    order = []
    placed = set()
    pending = sorted(cone)
    while pending:
        progress = []
        for gate in pending:
            cell, pins = instances[gate]
            needs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and net in cone_outputs]
            if all(cone_outputs[net] in placed for net in needs):
                progress.append(gate)
        if not progress:
            raise SystemExit(f"eco-plan: {name}: the counter's logic has a loop")
        for gate in progress:
            order.append(gate)
            placed.add(gate)
            pending.remove(gate)
    code = {gate: compile_function(functions[instances[gate][0]][1]) for gate in order}

    def next_state(state, events):
        values = dict(constants)
        values.update(zip(outputs, state))
        values.update(events)
        for gate in order:
            cell, pins = instances[gate]
            pin_out, _ = functions[cell]
            scope = {pin: values[net] for pin, net in pins.items() if pin != pin_out}
            values[pins[pin_out]] = int(eval(code[gate], {}, scope))
        return [values[net] if net in values else state[outputs.index(net)] for net in inputs]

    states = [[1] * width, [0] * width] + [[rng.randint(0, 1) for _ in range(width)] for _ in range(400)]
    nets = sorted(entering)
    holding = []
    for values in itertools.product((0, 1), repeat=len(nets)):
        events = dict(zip(nets, values))
        if all(next_state(state, events) == state for state in states):
            holding.append(events)
    if not holding:
        raise SystemExit(f"eco-plan: {name}: no values of {' '.join(nets)} hold the counter")
    idle = holding[0]

    # the counter must count with some other values, or it is not a counter
    counts = any(next_state(state, dict(zip(nets, values))) != state
                 for values in itertools.product((0, 1), repeat=len(nets)) for state in states[:20])
    if not counts:
        raise SystemExit(f"eco-plan: {name}: no value of the entering nets changes the counter")

    lines = [f"counter {name} {width} {len(cone)}",
             "outputs " + " ".join(outputs)]
    for net in nets:
        pins = " ".join(f"{gate}/{pin}" for gate, pin in entering[net])
        lines.append(f"enter {net} {idle[net]} {pins}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--counter", action="append", required=True, help="register name without its bit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = {cell: (pin, function) for cell, (pin, function) in read_liberty(args.liberty).items()}
    instances = read_netlist(args.netlist)
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    rng = random.Random(1)
    lines = []
    for counter in args.counter:
        lines.extend(plan_counter(counter, instances, functions, driver, loads, rng))
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
