import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

units = collections.Counter()
flavours = collections.Counter()
registers = collections.Counter()
total = 0
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
    if not match or match.group(1) in ("module", "input", "output", "wire"):
        continue
    cell, name = match.group(1), match.group(2).lstrip("\\")
    unit = name.split(".")[0] if "." in name else "top"
    units[unit] += 1
    total += 1
    flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
    flavours[FLAVOURS.get(flavour.group(1), flavour.group(1)) if flavour else "macro"] += 1
    if re.match(r"(DFF|SDF)", cell):
        registers[unit] += 1

print(f"cells {total}")
print(f"registers {sum(registers.values())}")
for flavour, count in sorted(flavours.items()):
    print(f"flavour {flavour} {count} {100.0 * count / total:.1f}%")
for unit, count in units.most_common():
    print(f"unit {unit} {count} registers {registers[unit]}")
