#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : cells per unit from a Yosys statistics report
# ==============================================================================
"""Usage: unit_cells.py STAT

STAT is the hierarchical statistics report of a synthesis run (ORFS
reports/synth_stat.txt). Every module section is charged to the unit below
the top that holds it, and one reStructuredText table is printed, with the
top's own cells as a row of their own. Black boxes (the slices, in the top's
report) are left out and named under the table.
"""

import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (.+) ===$")
TOTAL = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL = re.compile(r"^\s+(\d+)\s+(\d[\d.E+]*)\s+(\S+)$")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def read_sections(path):
    sections = {}
    name = None
    in_cells = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                name = match.group(1)
                in_cells = False
                if name == "design hierarchy":
                    break
                sections[name] = defaultdict(float)
                continue
            if name is None:
                continue
            if TOTAL.match(line):
                in_cells = True
                continue
            match = CELL.match(line) if in_cells else None
            if not match:
                in_cells = False
                continue
            count, area, cell = int(match.group(1)), match.group(2), match.group(3)
            counts = sections[name]
            if LIBRARY_CELL.search(cell):
                counts["cells"] += count
                counts["area"] += float(area)
                if FLOP.match(cell):
                    counts["flops"] += count
            elif cell.startswith("fake"):
                counts["macros"] += count
            else:
                counts["boxes:" + cell] += count
    return sections


def unit_of(path):
    # The unit is the first u_ instance below the top, generate scopes included
    parts = path.split(".")[1:]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sections = read_sections(sys.argv[1])

    # Top and module of every unit instance
    top = [name for name in sections if "$" not in name]
    if len(top) != 1:
        sys.exit(f"unit_cells: expected one top module, found {top}")
    top = top[0]
    unit_module = {}
    for name in sections:
        if "$" in name:
            module, path = name.split("$", 1)
            unit = unit_of(path)
            if unit is not None and path.split(".", 1)[1] == unit:
                unit_module[unit] = module

    # Sums by unit module
    rows = defaultdict(lambda: defaultdict(float))
    instances = defaultdict(set)
    boxes = defaultdict(int)
    for name, counts in sections.items():
        if name == top:
            key, unit = top, top
        else:
            unit = unit_of(name.split("$", 1)[1])
            if unit is None:
                sys.exit(f"unit_cells: no unit for {name}")
            key = unit_module[unit]
        instances[key].add(unit)
        for item, value in counts.items():
            if item.startswith("boxes:"):
                boxes[item[6:]] += int(value)
            else:
                rows[key][item] += value

    total = {item: sum(row[item] for row in rows.values())
             for item in ("cells", "flops", "area", "macros")}

    # Table
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 30 12 14 14 12 18")
    print()
    for heading in ("Unit", "Instances", "Cells", "Flops", "Share", "Cell area (um2)"):
        print(f"   {'*' if heading == 'Unit' else ' '} - {heading}")
    for key in sorted(rows, key=lambda key: -rows[key]["cells"]):
        row = rows[key]
        name = f"``{key}`` (own)" if key == top else f"``{key}``"
        if row["macros"]:
            macros = int(row["macros"])
            name += f", {macros} macro{'s' if macros > 1 else ''}"
        values = (name, f"{len(instances[key])}", f"{int(row['cells']):,}",
                  f"{int(row['flops']):,}", f"{100.0 * row['cells'] / total['cells']:.1f}%",
                  f"{row['area']:,.1f}")
        print(f"   * - {values[0]}")
        for value in values[1:]:
            print(f"     - {value}")
    label = "Standard cells in all"
    if total["macros"]:
        label += f", {int(total['macros'])} macros"
    print(f"   * - {label}")
    print("     -")
    print(f"     - {int(total['cells']):,}")
    print(f"     - {int(total['flops']):,}")
    print("     - 100.0%")
    print(f"     - {total['area']:,.1f}")
    if boxes:
        print()
        print("Black boxes left out: " + ", ".join(f"{count} x ``{cell}``" for cell, count in sorted(boxes.items())))


if __name__ == "__main__":
    main()
