"""Cells and registers of each unit in a flat netlist, by the first level of the instance name."""
import collections
import re
import sys

cells = collections.Counter()
registers = collections.Counter()
area_free = re.compile(r"^\s+(\w+)\s+(\\\S+|\w\S*)\s*\(")
for line in open(sys.argv[1]):
    match = area_free.match(line)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
        continue
    master, name = match.groups()
    name = name.lstrip("\\")
    unit = name.split(".")[0] if "." in name else "top"
    unit = re.sub(r"^g_lane\[\d+\]$", "g_lane[*]", unit)
    cells[unit] += 1
    if re.match(r"(DFF|SDF|ASYNC)", master):
        registers[unit] += 1

print(f"{'unit':24} {'cells':>7} {'registers':>9}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:24} {count:7} {registers[unit]:9}")
print(f"{'total':24} {sum(cells.values()):7} {sum(registers.values()):9}")
