import re
import sys

modules = {}
name = None
for line in open(sys.argv[1]):
    header = re.match(r"^=== (.+) ===", line)
    if header:
        name = header.group(1) if " " not in header.group(1) and header.group(1) not in modules else None
        if name:
            modules[name] = {"cells": 0, "area": 0.0, "registers": 0, "children": {}}
        in_children = False
        continue
    if name is None:
        continue
    cells = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
    if cells:
        modules[name]["cells"] = int(cells.group(1))
        modules[name]["area"] = float(cells.group(2))
        continue
    if re.match(r"^\s+\d+\s+- submodules", line):
        in_children = True
        continue
    child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
    if in_children and child:
        modules[name]["children"][child.group(2)] = int(child.group(1))
        continue
    cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
    if cell and re.match(r"(DFF|SDF)", cell.group(2)):
        modules[name]["registers"] += int(cell.group(1))


def total(module):
    entry = modules[module]
    cells, area, registers = entry["cells"], entry["area"], entry["registers"]
    for child, count in entry["children"].items():
        child_cells, child_area, child_registers = total(child)
        cells += count * child_cells
        area += count * child_area
        registers += count * child_registers
    return cells, area, registers


top = sys.argv[2]
print(f"{'unit':28} {'cells':>7} {'registers':>9} {'area_um2':>9}")
own = modules[top]
print(f"{'(top glue)':28} {own['cells']:7d} {own['registers']:9d} {own['area']:9.1f}")
for child, count in sorted(own["children"].items()):
    cells, area, registers = total(child)
    print(f"{child + (f' x{count}' if count > 1 else ''):28} {count * cells:7d} {count * registers:9d} {count * area:9.1f}")
cells, area, registers = total(top)
print(f"{'total':28} {cells:7d} {registers:9d} {area:9.1f}")
