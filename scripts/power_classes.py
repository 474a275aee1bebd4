#!/usr/bin/env python3
"""Power of a sign-off run by class, and the enable duty of every macro clock gate.

usage: power_classes.py INSTANCES.tsv [ACTIVITY.tcl]

INSTANCES.tsv is the sign-off's power/instances.tsv (watts per instance); ACTIVITY.tcl is its
activity/activity.tcl, whose entries give each pin's toggle rate and static probability.
"""
import csv
import re
import sys
from collections import defaultdict

# each macro's power of the specification, which the sign-off adds to its Liberty power
MACRO_MW = {"fakeram7_256x256": 3.5, "fakeram_256x64": 1.5, "fakeregfile_128x64": 1.2}
MACROS = tuple(MACRO_MW)


def cell_class(instance, cell):
    if cell in MACROS:
        return "macro " + cell
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill and taps"
    if re.match(r"(ICG|DLL|DHL)", cell) or re.match(r"(clkbuf|clkload|clone_)", instance):
        return "clock tree"
    if re.match(r"(SDF|DFF|ASYNC)", cell):
        return "registers"
    return "logic"


totals = defaultdict(float)
counts = defaultdict(int)
leakage = 0.0
with open(sys.argv[1]) as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    for row in rows:
        name = cell_class(row["instance"], row["cell"])
        totals[name] += float(row["internal_w"]) + float(row["switching_w"])
        counts[name] += 1
        leakage += float(row["leakage_w"])
if not totals:
    sys.exit("no instance in " + sys.argv[1])

print(f"{'class':34s} {'cells':>7s} {'mW':>8s}")
for name in sorted(totals):
    print(f"{name:34s} {counts[name]:7d} {1e3 * totals[name]:8.2f}")
print(f"{'leakage, every cell':34s} {sum(counts.values()):7d} {1e3 * leakage:8.2f}")
added = sum(MACRO_MW[cell] * counts["macro " + cell] for cell in MACROS)
print(f"{'macros, the specification figures':34s} {'':7s} {added:8.2f}")
print(f"{'total':34s} {'':7s} {1e3 * (sum(totals.values()) + leakage) + added:8.2f}")

if len(sys.argv) > 2:
    pattern = re.compile(r'^set "::so::activity\((.+)\.(ENA|ce_in|ren_in|wen_in)\)" \{(\S+) (\S+)\}')
    duties = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            owner, pin, rate, probability = match.groups()
            owner = owner.replace("\\", "")
            if pin == "ENA" and re.search(r"u_sram\.u_clock_gate|u_record_(low|high)\.u_(read|write)_gate", owner):
                duties.append((owner, float(probability)))
    if not duties:
        sys.exit("no macro clock gate enable in " + sys.argv[2])
    print()
    print(f"{'macro clock gate':60s} {'enable duty':>11s}")
    for owner, probability in sorted(duties):
        print(f"{owner:60s} {probability:11.4f}")
