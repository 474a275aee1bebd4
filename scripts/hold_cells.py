#!/usr/bin/env python3
"""Count the hold cells of a layout by class, from the tables of scripts/hold_cells.tcl.

Each argument is one mode and corner's table, named hold_cells_MODE_CORNER.tsv. A cell is counted in the
class of the end with its least hold slack over all of them, and under that mode and corner. A cell that no
table classifies, a table that is cut short, or tables that list different cells fail the count.
"""

import re
import sys

CLASSES = [
    "scan input, one leaf",
    "scan input, two leaves",
    "scan input from a port",
    "D between domains",
    "D from an input port",
    "other D",
    "reset pin",
    "macro pin",
    "output port",
]


def read_table(path):
    match = re.search(r"hold_cells_(\w+)_(ss|tt|ff)\.tsv$", path)
    if not match:
        raise SystemExit(f"FAIL hold cells: {path} names no mode and corner")
    scene = f"{match.group(1)} {match.group(2)}"
    cells = {}
    complete = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "complete" and len(fields) == 2:
                complete = int(fields[1])
                continue
            if len(fields) != 8 or complete is not None:
                raise SystemExit(f"FAIL hold cells: {path} line {number} cannot be read")
            name, master, area, driver, end, kind, detail, slack = fields
            if kind and kind not in CLASSES:
                raise SystemExit(f"FAIL hold cells: {path} line {number} has the unknown class {kind}")
            cells[name] = {
                "master": master,
                "area": float(area),
                "driver": driver,
                "end": end,
                "class": kind,
                "detail": detail,
                "slack": float(slack) if slack else None,
            }
    if complete is None or complete != len(cells):
        raise SystemExit(f"FAIL hold cells: {path} is cut short")
    return scene, cells


def main(paths):
    tables = dict(read_table(path) for path in paths)
    if len(tables) != len(paths) or not tables:
        raise SystemExit("FAIL hold cells: each mode and corner needs exactly one table")
    scenes = sorted(tables)
    names = set(tables[scenes[0]])
    for scene in scenes[1:]:
        if set(tables[scene]) != names:
            raise SystemExit(f"FAIL hold cells: the tables of {scenes[0]} and {scene} list different cells")

    counts = {kind: {scene: 0 for scene in scenes} for kind in CLASSES}
    area_by_class = {kind: 0.0 for kind in CLASSES}
    unclassified = []
    for name in sorted(names):
        best = None
        for scene in scenes:
            cell = tables[scene][name]
            if cell["class"] and cell["slack"] is not None:
                if best is None or cell["slack"] < best[1]["slack"]:
                    best = (scene, cell)
        if best is None:
            unclassified.append(name)
            continue
        scene, cell = best
        counts[cell["class"]][scene] += 1
        area_by_class[cell["class"]] += cell["area"]

    first = tables[scenes[0]]
    total_area = sum(cell["area"] for cell in first.values())
    chained = {name for name, cell in first.items() if cell["driver"] in names}
    chained |= {first[name]["driver"] for name in chained}
    masters = {}
    for cell in first.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1

    print(f"hold cells: {len(names)}, {total_area:.2f} um2")
    print(f"hold cells in series with another: {len(chained)}")
    print("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    width = max(len(kind) for kind in CLASSES)
    print(f"{'class':<{width}}  " + "  ".join(f"{scene:>9}" for scene in scenes) + "      total   area um2")
    for kind in CLASSES:
        row = counts[kind]
        print(f"{kind:<{width}}  " + "  ".join(f"{row[scene]:>9}" for scene in scenes)
              + f"  {sum(row.values()):>9}  {area_by_class[kind]:>9.2f}")
    totals = {scene: sum(counts[kind][scene] for kind in CLASSES) for scene in scenes}
    print(f"{'total':<{width}}  " + "  ".join(f"{totals[scene]:>9}" for scene in scenes)
          + f"  {sum(totals.values()):>9}  {sum(area_by_class.values()):>9.2f}")

    if unclassified:
        for name in unclassified[:10]:
            reasons = "; ".join(f"{scene}: {tables[scene][name]['detail']}" for scene in scenes)
            print(f"FAIL hold cells: {name} is not classified ({reasons})")
        print(f"FAIL hold cells: {len(unclassified)} of {len(names)} not classified")
        return 1
    print(f"PASS hold cells: every one of {len(names)} classified")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
