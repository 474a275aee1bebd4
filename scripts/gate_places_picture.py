"""Shapes of a layout picture that marks the clock gates of the macro clock pins.

usage: gate_places_picture.py SHAPES DEF OUT_SHAPES

SHAPES is what picture.tcl writes for the layout and DEF the layout's DEF. Every other cell is drawn grey, and
each gate, found by its instance name, as a square of 5 um around its place.
"""
import re
import sys

shapes_path, def_path, out_path = sys.argv[1:4]
gate_name = re.compile(r"u_sram\.u_clock_gate\.u_icg|u_record_(low|high)\.u_(read|write)_gate\.u_icg")

dbu = None
for line in open(shapes_path):
    if line.startswith("dbu\t"):
        dbu = int(line.split("\t")[1])
if dbu is None:
    sys.exit(f"no dbu line in {shapes_path}")

places = []
in_components = False
for line in open(def_path):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and gate_name.search(match.group(1).replace("\\", "")):
            places.append((int(match.group(4)), int(match.group(5))))
if len(places) != 15:
    sys.exit(f"found {len(places)} macro clock gates in {def_path}, expected 15")

half = int(2.5 * dbu)
with open(out_path, "w") as out:
    out.write("unit\tgate\t#D62728\tmacro clock gates\n")
    for line in open(shapes_path):
        kind, *fields = line.rstrip("\n").split("\t")
        if kind == "unit":
            continue
        if kind == "cell":
            line = "cell\tnone\t" + "\t".join(fields[1:]) + "\n"
        out.write(line)
    for x, y in places:
        out.write(f"cell\tgate\t{x - half + half // 2}\t{y - half + half // 2}\t{x + half + half // 2}\t{y + half + half // 2}\n")
print(f"{len(places)} gates marked")
