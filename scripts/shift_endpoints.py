#!/usr/bin/env python3
"""Compare the scan shift endpoints of the flow's session with those of the sign-off's libraries.

Usage: shift_endpoints.py CORNER FLOW_REPORT SIGNOFF_REPORT

Ends are classed by the functional clock of their register (or port, for output ports) and by pin (D, SI,
other), for setup and hold. A class whose count differs between the two sides fails, and a class that only one
side times is named.
"""
import sys


def read(path):
    ends = {}
    domains = {}
    complete = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 6:
                delay, role, slack, endpoint, startpoint = fields[1:]
                ends[(delay, endpoint)] = (role, float(slack), startpoint)
            elif fields[0] == "domain" and len(fields) == 3:
                domains[fields[1]] = fields[2]
            elif fields == ["complete"]:
                complete = True
            else:
                sys.exit(f"FAIL shift endpoints: {path} line {number} not understood: {line.strip()}")
    if not complete:
        sys.exit(f"FAIL shift endpoints: {path} is incomplete")
    if not ends:
        sys.exit(f"FAIL shift endpoints: {path} holds no timed end")
    return ends, domains


def classify(endpoint, domains):
    if "/" not in endpoint:
        return "output port", "-"
    instance, pin = endpoint.rsplit("/", 1)
    domain = domains.get(instance)
    if domain is None:
        return None, pin
    return domain or "unclocked", pin if pin in ("D", "SI") else "other"


def main():
    corner, flow_path, signoff_path = sys.argv[1:4]
    flow, domains = read(flow_path)
    signoff, _ = read(signoff_path)
    if not domains:
        sys.exit(f"FAIL shift endpoints: {flow_path} gives no register clocks")

    table = {}
    for side, ends in (("flow", flow), ("signoff", signoff)):
        for (delay, endpoint), (role, slack, startpoint) in ends.items():
            domain, pin = classify(endpoint, domains)
            if domain is None:
                sys.exit(f"FAIL shift endpoints: no functional clock for {endpoint}")
            entry = table.setdefault((delay, domain, pin), {}).setdefault(side, [0, None])
            entry[0] += 1
            if entry[1] is None or slack < entry[1][0]:
                entry[1] = (slack, endpoint, startpoint)

    failures = 0
    print(f"shift endpoints at {corner}: flow's session against the sign-off's libraries")
    print(f"{'check':6} {'clock':12} {'pin':6} {'flow':>7} {'signoff':>7}  worst flow / sign-off (ps)")
    for key in sorted(table):
        delay, domain, pin = key
        sides = table[key]
        counts = [sides.get(side, [0, None])[0] for side in ("flow", "signoff")]
        worst = []
        for side in ("flow", "signoff"):
            best = sides.get(side, [0, None])[1]
            worst.append(f"{best[0]:.1f}" if best else "-")
        check = "setup" if delay == "max" else "hold"
        print(f"{check:6} {domain:12} {pin:6} {counts[0]:7d} {counts[1]:7d}  {worst[0]} / {worst[1]}")
        for side in ("flow", "signoff"):
            best = sides.get(side, [0, None])[1]
            if best:
                print(f"       {side} worst: {best[1]} from {best[2]}")
        if counts[0] != counts[1]:
            failures += 1
            only = "flow" if counts[1] == 0 else "signoff" if counts[0] == 0 else ""
            text = f"timed by the {only} side only" if only else "counts differ"
            print(f"FAIL shift endpoints {corner}: {check} {domain} {pin}: {text} ({counts[0]} against {counts[1]})")
    totals = [len(flow), len(signoff)]
    print(f"total {corner}: flow {totals[0]}, signoff {totals[1]} (setup and hold)")
    print(f"RESULT {'FAIL' if failures else 'PASS'} shift endpoints {corner}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
