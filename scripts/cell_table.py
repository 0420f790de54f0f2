#!/usr/bin/env python3
"""cell_table.py MODULES.json NETLIST.json

Prints the cells of each unit, one row per module, from a synthesis that kept
every module (MODULES.json), and the totals of the flat netlist that the
layout takes (NETLIST.json).
"""

import collections
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           *sorted((KIT / "sg13g2_sram/lib").glob("RM_IHPSG13_1P_*_c2_bm_bist_slow_1p08V_125C.lib"))]
COLUMNS = ("registers", "logic", "buffers", "ties", "macros")


def kind_of(cell_type):
    if not cell_type.startswith("sg13g2_"):
        return "macros"
    name = cell_type[len("sg13g2_"):]
    if name.startswith(("tiehi", "tielo")):
        return "ties"
    if name.startswith(("buf_", "dlygate")):
        return "buffers"
    if re.match(r"(s?df|dl[hl])", name):
        return "registers"
    return "logic"


def cell_areas():
    found = {}
    for path in LIBERTY:
        text = path.read_text(errors="replace")
        heads = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for head, following in zip(heads, heads[1:] + [None]):
            area = re.compile(r"\barea\s*:\s*([\d.]+)").search(text, head.end(), following.start() if following else len(text))
            if area:
                found.setdefault(head[1], float(area[1]))
    return found


def read(path):
    modules = json.loads(Path(path).read_text())["modules"]
    top = next(name for name, module in modules.items()
               if not module.get("attributes", {}).get("blackbox") and not name.startswith(("sg13g2_", "RM_")))
    used = {cell["type"] for module in modules.values() for cell in module.get("cells", {}).values()}
    tops = [name for name in modules if name not in used and not modules[name].get("attributes", {}).get("blackbox")]
    return modules, (tops[0] if len(tops) == 1 else top)


def main(modules_path, netlist_path):
    areas = cell_areas()
    modules, top = read(modules_path)
    missing = set()

    def count(module_name):
        """Cells of a module and of all the modules below it."""
        counts = collections.Counter()
        for cell in modules[module_name]["cells"].values():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox") and kind not in areas:
                counts.update(count(kind))
            else:
                counts[kind_of(kind)] += 1
                counts["area"] += areas.get(kind, 0.0)
                if kind not in areas:
                    missing.add(kind)
        return counts

    rows = collections.OrderedDict({top: collections.Counter()})
    instances = collections.Counter()
    for name, cell in modules[top]["cells"].items():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox") and kind not in areas:
            unit = re.sub(r"(__\w+)?(\$\d+)?$", "", kind)
            rows.setdefault(unit, collections.Counter()).update(count(kind))
            instances[unit] += 1
        else:
            rows[top][kind_of(kind)] += 1
            rows[top]["area"] += areas.get(kind, 0.0)
            if kind not in areas:
                missing.add(kind)

    print(f"{top}: cells by unit, from a synthesis that keeps every module (first row: the level's own cells)")
    print(f"{'module':<18}{'inst':>5}" + "".join(f"{column:>10}" for column in COLUMNS) + f"{'regs+logic':>12}{'area um2':>12}")
    total = collections.Counter()
    for unit, counts in rows.items():
        shown = "-" if unit == top else instances[unit]
        print(f"{unit:<18}{shown:>5}" + "".join(f"{counts[column]:>10}" for column in COLUMNS)
              + f"{counts['registers'] + counts['logic']:>12}{counts['area']:>12.0f}")
        total.update(counts)
    print(f"{'total':<18}{'':>5}" + "".join(f"{total[column]:>10}" for column in COLUMNS)
          + f"{total['registers'] + total['logic']:>12}{total['area']:>12.0f}")

    flat, flat_top = read(netlist_path)
    whole = collections.Counter()
    for cell in flat[flat_top]["cells"].values():
        whole[kind_of(cell["type"])] += 1
        whole["area"] += areas.get(cell["type"], 0.0)
    print(f"{'flat netlist':<18}{'':>5}" + "".join(f"{whole[column]:>10}" for column in COLUMNS)
          + f"{whole['registers'] + whole['logic']:>12}{whole['area']:>12.0f}")
    print(f"flat netlist: {sum(whole[column] for column in COLUMNS)} cells, "
          f"{whole['registers'] + whole['logic'] + whole['macros']} with buffers and ties apart")
    if missing:
        print(f"area not counted for {', '.join(sorted(missing))}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
