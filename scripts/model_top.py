import re
import sys

# writes a top with one instance of the block and every port of the block on a port of its own, from the
# module header of the hand-off netlist
netlist, design, top_name, target = sys.argv[1:5]
text = open(netlist).read()
module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(design), text, re.S | re.M)
if not module:
    sys.exit("FAIL %s: no module %s" % (netlist, design))

names = [name.strip() for name in module.group(1).split(",") if name.strip()]
directions = {}
for direction, width, declared in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", module.group(2), re.M):
    for name in declared.split(","):
        directions[name.strip()] = (direction, width.strip())
missing = [name for name in names if name not in directions]
if missing or not names:
    sys.exit("FAIL %s: ports without a declaration: %s" % (netlist, " ".join(missing) or "no ports"))

with open(target, "w") as out:
    out.write("module %s (%s);\n" % (top_name, ", ".join(names)))
    for name in names:
        direction, width = directions[name]
        out.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
    out.write("\n  %s u_block (\n" % design)
    out.write(",\n".join("    .%s(%s)" % (name, name) for name in names))
    out.write("\n  );\nendmodule\n")
print("model_top: %d ports of %s in %s" % (len(names), design, target))
