#!/usr/bin/env python3
"""Pin order of a finished level, one row per signal pin, from its DEF."""

import argparse
import re
import sys

from lefdef import ReadError, section, statements

EDGES = ("north", "east", "south", "west")

# a pin shape's corners after the pin's placement orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def numbers(tokens, start, count):
    try:
        return [int(token) for token in tokens[start:start + count]]
    except ValueError:
        raise ReadError(f"coordinates not understood in {' '.join(tokens[start:start + count])}")


def read_port(name, tokens):
    """The port's shapes as (layer, x1, y1, x2, y2) in database units, placed."""
    shapes = []
    origin = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            corners = [tokens[index + offset] for offset in (1, 2, 5, 6)]
            if tokens[index + 3] != ")" or tokens[index + 4] != "(" or tokens[index + 7] != ")":
                raise ReadError(f"pin {name}: shape on {layer} not understood")
            shapes.append((layer, *numbers(corners, 0, 4)))
            index += 8
        elif token == "POLYGON":
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            points = []
            while index + 3 < len(tokens) and tokens[index] == "(" and tokens[index + 3] == ")":
                points.append(numbers(tokens, index + 1, 2))
                index += 4
            if len(points) < 3:
                raise ReadError(f"pin {name}: polygon on {layer} not understood")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif token in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENT:
                raise ReadError(f"pin {name}: placement not understood")
            origin = (*numbers(tokens, index + 2, 2), tokens[index + 5])
            index += 6
        else:
            index += 1
    if origin is None:
        raise ReadError(f"pin {name} is not placed")
    if not shapes:
        raise ReadError(f"pin {name} has no shape")
    x, y, orient = origin
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        (ax, ay), (bx, by) = ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)
        placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return placed


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise ReadError(f"{path}: no DESIGN, UNITS or DIEAREA")
    corners = [tuple(int(value) for value in point) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        raise ReadError(f"{path}: the die is not a rectangle")
    die_box = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
               max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))

    count, body = section(text, "PINS", path)
    pins = []
    for tokens in statements(body):
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{path}: pin statement not understood: {' '.join(tokens[:6])}")
        name = tokens[1].replace("\\", "")
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        pins.append({"name": name, "direction": direction.lower(), "use": use, "tokens": tokens})
    if count == 0 or count != len(pins):
        raise ReadError(f"{path}: PINS says {count}, {len(pins)} read")
    return design.group(1), int(units.group(1)), die_box, pins


def place_on_edge(pin, die_box):
    """The edge that the pin's shapes touch, and the position along it."""
    ports = [index for index, token in enumerate(pin["tokens"]) if token == "PORT"]
    starts = ports or [2]
    shapes = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(pin["tokens"])
        try:
            shapes += read_port(pin["name"], pin["tokens"][start:end])
        except IndexError:
            raise ReadError(f"pin {pin['name']}: statement ends early")
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    die_x1, die_y1, die_x2, die_y2 = die_box
    if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
        raise ReadError(f"pin {pin['name']} reaches outside the die")
    touched = [edge for edge, touches in zip(EDGES, (y2 == die_y2, x2 == die_x2, y1 == die_y1, x1 == die_x1)) if touches]
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(touched)
        raise ReadError(f"pin {pin['name']} at ({x1} {y1}) ({x2} {y2}) touches {where} of the die")
    layers = sorted({shape[0] for shape in shapes})
    return touched[0], layers, (x1 + x2) / 2, (y1 + y2) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="TSV file to write")
    args = parser.parse_args()

    try:
        design, dbu, die_box, pins = read_pins(args.def_file)
        rows = []
        supplies = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin["name"])
                continue
            edge, layers, x, y = place_on_edge(pin, die_box)
            along = x if edge in ("north", "south") else y
            rows.append((edge, along, pin["name"], pin["direction"], ",".join(layers), x / dbu, y / dbu))
    except ReadError as error:
        print(f"FAIL pin_order: {error}")
        return 1

    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1], row[2]))
    lines = [
        f"# pin order of {design}, generated by scripts/pin_order.py from {args.def_file}",
        "# order runs west to east along the north and south edges, south to north along the east and west edges",
        "# x_um and y_um are the centre of the pin shape, from the die's lower left corner",
    ]
    if supplies:
        lines.append(f"# supply pins ({' '.join(sorted(supplies))}) are straps over the block, given in its LEF, and not listed")
    lines.append("\t".join(("edge", "order", "pin", "direction", "layer", "x_um", "y_um")))
    order = {}
    for edge, along, name, direction, layers, x, y in rows:
        order[edge] = order.get(edge, 0) + 1
        lines.append(f"{edge}\t{order[edge]}\t{name}\t{direction}\t{layers}\t{x:.3f}\t{y:.3f}")
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {order.get(edge, 0)}" for edge in EDGES)
    print(f"pin_order: {design} {len(rows)} pins ({counts}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
