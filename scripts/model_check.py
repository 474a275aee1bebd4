import os
import re
import sys

# compares the slack at each AXI4-Lite pin and sym_strobe of the timing models, timed in a top with the
# chip-level exceptions, with the block's own slack at that port from the hand-off views timed alone
# The models' tables against the block's own timing on the parasitics that the models were written from
# differed by 1.3 ps at most, at any pin and corner. Twice that leaves room for another layout's slews and
# loads and stays under a quarter of the smallest fault that the check must see, the 13.7 ps of clock path at
# FF that the block's reference and capturing registers share. A model may read less slack than the block where
# a cell has two inputs on one net: the model writer then takes a faster one of the cell's state-dependent arcs
# than the sign-off's timer, which left the hold of axil_awaddr[11] at FF 9.2 ps below the block's through an
# AO32x1 (run model-1). Such a gap only adds margin at the top, so it is held to 10 ps, still under that fault,
# and a model that reads more slack than the block keeps the 3 ps bound.
TOLERANCE_PS = 3.0
PESSIMISM_PS = 10.0
JUDGED = (("ss", "setup"), ("ff", "hold"))

block_folder, model_folder = sys.argv[1:3]
figures = {}
failures = 0
for corner, check in JUDGED:
    for side in ("block", "model"):
        path = os.path.join(block_folder if side == "block" else model_folder, "%s.%s.txt" % (side, corner))
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL %s %s: no figures in %s" % (side, corner, path))
            failures += 1
            continue
        for line in open(path):
            match = re.match(r"^(block|model) (ss|tt|ff) (\S+) setup (\S+) hold (\S+)$", line.strip())
            values = match.groups()[3:] if match else ()
            if not match or match.group(1) != side or match.group(2) != corner or \
                    any(value != "none" and not re.match(r"^-?\d+\.\d+$", value) for value in values):
                print("FAIL %s: unread line: %s" % (path, line.strip()))
                failures += 1
                continue
            pin = match.group(3)
            figures.setdefault((corner, pin), {})[side] = dict(zip(("setup", "hold"), values))

print("%-6s %-6s %-18s %12s %12s %10s" % ("corner", "check", "pin", "model_ps", "block_ps", "diff_ps"))
worst = {}
for corner, check in JUDGED:
    pins = sorted(pin for (at, pin) in figures if at == corner)
    if not pins:
        print("FAIL %s %s: no pins" % (corner, check))
        failures += 1
    for pin in pins:
        sides = figures[(corner, pin)]
        if set(sides) != {"block", "model"}:
            print("%-6s %-6s %-18s missing on the %s side FAIL" % (corner, check, pin, "model" if "model" not in sides else "block"))
            failures += 1
            continue
        model, block = sides["model"][check], sides["block"][check]
        if model == "none" and block == "none":
            print("%-6s %-6s %-18s %12s %12s %10s ok" % (corner, check, pin, "none", "none", ""))
            continue
        if "none" in (model, block):
            print("%-6s %-6s %-18s %12s %12s %10s FAIL" % (corner, check, pin, model, block, ""))
            failures += 1
            continue
        difference = float(model) - float(block)
        verdict = "ok" if -PESSIMISM_PS <= difference <= TOLERANCE_PS else "FAIL"
        if verdict == "FAIL":
            failures += 1
        if abs(difference) > abs(worst.get((corner, check), (0.0, ""))[0]):
            worst[(corner, check)] = (difference, pin)
        print("%-6s %-6s %-18s %12.3f %12.3f %10.3f %s" % (corner, check, pin, float(model), float(block), difference, verdict))

for (corner, check), (difference, pin) in sorted(worst.items()):
    print("largest difference %s %s: %.3f ps at %s" % (corner, check, difference, pin))
if failures:
    print("MODEL CHECK FAIL: %d pins read more than %.0f ps above or %.0f ps below the block's own slack, or are missing"
          % (failures, TOLERANCE_PS, PESSIMISM_PS))
    sys.exit(1)
print("MODEL CHECK PASS: every pin from %.0f ps below to %.0f ps above the block's own slack" % (PESSIMISM_PS, TOLERANCE_PS))
