"""Worst and total negative setup slack of each path group, from an end-point report of the timer."""
import re
import sys

report, mode = sys.argv[1], sys.argv[2]
groups = {}
group = None
for line in open(report):
    header = re.match(r"^max_delay/setup group (.+?)\s*$", line)
    if header:
        group = header.group(1)
        groups[group] = []
        continue
    row = re.match(r"^\S+ .*?(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$", line)
    if row and group:
        groups[group].append(float(row.group(1)))

print(f"{mode:6} {'group':14} {'ends':>6} {'worst ps':>9} {'WNS ps':>8} {'TNS ps':>10} {'failing':>7}")
for name, slacks in groups.items():
    worst = min(slacks) if slacks else float("nan")
    failing = [s for s in slacks if s < 0]
    print(f"{mode:6} {name:14} {len(slacks):6} {worst:9.1f} {min(worst, 0.0):8.1f} {sum(failing):10.1f} {len(failing):7}")
