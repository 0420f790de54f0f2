"""LEF and DEF reading for the physical checks: macro sizes, rows, blockages and placed components."""

import re


class ReadError(Exception):
    pass


def statements(text):
    """Splits a section's text into statements at semicolons, with their tokens."""
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def read_lef(paths):
    """Returns {macro: (class, width_um, height_um)} and {site: (width_um, height_um)}."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError(f"{path}: {error}")
        block = None
        name = None
        kind = size = None
        for line in lines:
            tokens = line.split("#")[0].split()
            if not tokens:
                continue
            if block is None:
                if tokens[0] == "PROPERTYDEFINITIONS":
                    block, name = "properties", "PROPERTYDEFINITIONS"
                elif tokens[0] in ("MACRO", "SITE") and len(tokens) == 2:
                    block, name = tokens[0], tokens[1]
                    kind = size = None
                continue
            if tokens[0] == "END" and len(tokens) == 2 and tokens[1] == name:
                if block == "MACRO":
                    if kind is None or size is None:
                        raise ReadError(f"{path}: macro {name} has no CLASS or SIZE")
                    macros[name] = (kind, size[0], size[1])
                elif block == "SITE" and size is not None:
                    sites[name] = size
                block = None
            elif tokens[0] == "CLASS" and kind is None:
                kind = " ".join(token for token in tokens[1:] if token != ";")
            elif tokens[0] == "SIZE" and size is None and len(tokens) >= 4 and tokens[2] == "BY":
                size = (float(tokens[1]), float(tokens[3].rstrip(";")))
    if not macros:
        raise ReadError("no macro in " + " ".join(paths))
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        return 0, ""
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Returns the die box, rows, hard placement blockages and components, in microns."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M):
        rows.append({"site": match.group(2), "x": int(match.group(3)) / dbu, "y": int(match.group(4)) / dbu,
                     "count_x": int(match.group(6) or 1), "count_y": int(match.group(7) or 1),
                     "step_x": int(match.group(8) or 0) / dbu, "step_y": int(match.group(9) or 0) / dbu})

    blockages = []
    count, body = section(text, "BLOCKAGES", path)
    for tokens in statements(body):
        if tokens[:2] != ["-", "PLACEMENT"] or "PARTIAL" in tokens or "SOFT" in tokens:
            continue
        numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
        for index in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = (value / dbu for value in numbers[index:index + 4])
            blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    components = []
    count, body = section(text, "COMPONENTS", path)
    for tokens in statements(body):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ReadError(f"{path}: component statement not understood: {' '.join(tokens[:6])}")
        name, master = tokens[1], tokens[2]
        status, x, y, orient = None, None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                status = token
                x, y = int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu
                orient = tokens[index + 5]
            elif token == "UNPLACED":
                status = token
        components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                           "x": x, "y": y, "orient": orient})
    if count != len(components):
        raise ReadError(f"{path}: COMPONENTS says {count}, {len(components)} read")
    return {"design": design.group(1) if design else None,
            "die": tuple(int(value) / dbu for value in die.groups()),
            "rows": rows, "blockages": blockages, "components": components}


def placed_box(component, macros):
    """The component's box in microns, its orientation taken into account."""
    kind, width, height = macros[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def union_area(boxes):
    """Area covered by a list of boxes, overlaps counted once."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def clip(box, bounds):
    x1, y1 = max(box[0], bounds[0]), max(box[1], bounds[1])
    x2, y2 = min(box[2], bounds[2]), min(box[3], bounds[3])
    if x2 <= x1 or y2 <= y1:
        return None
    return (x1, y1, x2, y2)
