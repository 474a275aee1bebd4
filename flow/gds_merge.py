import glob
import os
import sys

import klayout.db as db

# inputs: platform folder, DEF, output GDS
platform, def_file, gds_file = sys.argv[1:4]

# LEF/DEF reader with the platform's layer map
# The technology's own LEF paths count from the DEF's folder, so every LEF is given by its full path here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64")]
# Cells come from the kit's GDS, not from their LEF abstracts, and the placement regions of the lanes have no
# layer in the map.
config.macro_resolution_mode = 2
config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts, merged by name into the placeholders, which stay instances
for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(library)

# The memories have no drawn layout in the kit and stay as their outlines.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
missing = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
if missing:
    sys.exit("no layout for cells: " + " ".join(missing))
print("memories without a drawn layout: " + " ".join(empty))

# only what the top cell uses
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(list(top.each_child_cell()))} cell types")
