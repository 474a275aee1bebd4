"""Shapes of a layout picture in which the cells that an ECO added stand out.

usage: eco_cells_picture.py START_SHAPES ECO_SHAPES OUT_SHAPES

Both inputs are the shapes that picture.tcl writes. A cell of the ECO layout whose box is not a cell box of
the start layout is new or resized; every other cell is drawn grey.
"""
import sys

start_path, eco_path, out_path = sys.argv[1:4]
start_boxes = set()
for line in open(start_path):
    kind, *fields = line.rstrip("\n").split("\t")
    if kind == "cell":
        start_boxes.add(tuple(fields[1:]))

added = 0
with open(out_path, "w") as out:
    out.write("unit\teco\t#D62728\tcells added or resized by the ECO\n")
    for line in open(eco_path):
        kind, *fields = line.rstrip("\n").split("\t")
        if kind == "unit":
            continue
        if kind == "cell":
            if tuple(fields[1:]) in start_boxes:
                fields[0] = "none"
            else:
                fields[0] = "eco"
                added += 1
            line = "cell\t" + "\t".join(fields) + "\n"
        out.write(line)
print(f"{added} cells drawn as added or resized")
