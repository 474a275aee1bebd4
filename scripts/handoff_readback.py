import json
import os
import sys

# compares the read-back slacks with the figures of the sign-off run that judged the layout
tolerance_ps = 1.0
signoff_report, readbacks = sys.argv[1], sys.argv[2:]
figures = json.load(open(signoff_report))["figures"]

measured = {}
for path in readbacks:
    if not os.path.isfile(path):
        continue
    for line in open(path):
        words = line.split()
        if len(words) == 7 and words[0] == "readback" and words[3] == "setup" and words[5] == "hold":
            measured[(words[1], words[2])] = {"setup": float(words[4]), "hold": float(words[6])}
        elif line.strip():
            sys.exit("FAIL %s: unread line: %s" % (path, line.strip()))

failures = 0
print("%-6s %-6s %-6s %12s %12s %10s" % ("mode", "corner", "check", "readback_ps", "signoff_ps", "diff_ps"))
for mode in ("func", "shift"):
    for corner in ("ss", "ff"):
        for check in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (check, mode, corner.upper())
            if (mode, corner) not in measured:
                print("FAIL %s %s: no read-back" % (mode, corner))
                failures += 1
                break
            if key not in figures:
                print("FAIL %s: not in %s" % (key, signoff_report))
                failures += 1
                continue
            readback = measured[(mode, corner)][check]
            signoff = figures[key] * 1000.0
            difference = readback - signoff
            verdict = "ok" if abs(difference) <= tolerance_ps else "FAIL"
            if verdict == "FAIL":
                failures += 1
            print("%-6s %-6s %-6s %12.3f %12.3f %10.3f %s" % (mode, corner, check, readback, signoff, difference, verdict))

if failures:
    print("READBACK FAIL: %d of the slacks differ from the sign-off's by more than %.0f ps or are missing" % (failures, tolerance_ps))
    sys.exit(1)
print("READBACK PASS: every slack within %.0f ps of the sign-off's" % tolerance_ps)
