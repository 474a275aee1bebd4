#!/usr/bin/env python3
"""Hold slack of each repair stage's estimate against the sign-off's, end by end.

Usage: hold_gap.py FLOW_TABLE SIGNOFF_TABLE...

For the ends within 30 ps of a hold miss at sign-off, the gap is the stage's slack less the sign-off's, so a
positive gap is a stage that reads hold better than the sign-off will.
"""
import sys

NEAR = 30.0


def read(path):
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[-1] != "complete":
        raise SystemExit(f"FAIL hold gap: {path} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"FAIL hold gap: {path} line {number} cannot be read")
        rows.append((fields[0], fields[1], fields[2], float(fields[3])))
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main(flow_path, signoff_paths):
    signoff = {}
    for path in signoff_paths:
        for _, scene, end, slack in read(path):
            signoff[(scene, end)] = slack
    gaps = {}
    for estimate, scene, end, slack in read(flow_path):
        reference = signoff.get((scene, end))
        if reference is None or reference > NEAR:
            continue
        gaps.setdefault((estimate, scene), []).append(slack - reference)
    if not gaps:
        raise SystemExit("FAIL hold gap: no end in common")
    print(f"{'estimate':<13} {'scene':<9} {'ends':>6} {'mean':>7} {'p90':>7} {'p99':>7} {'max':>7}")
    for (estimate, scene), values in sorted(gaps.items()):
        mean = sum(values) / len(values)
        print(f"{estimate:<13} {scene:<9} {len(values):>6} {mean:>7.1f} {percentile(values, 0.9):>7.1f} "
              f"{percentile(values, 0.99):>7.1f} {max(values):>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
