"""Layout picture from the shapes that picture.tcl writes: cells by unit, macros, pins and a legend."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, picture = sys.argv[1:3]
width = 900

units = []
colour_of = {"none": 0xCCCCCC}
label_of = {"none": "other logic"}
macros = []
pins = []
cells = {}
for line in open(shapes_file):
    kind, *fields = line.rstrip("\n").split("\t")
    if kind == "dbu":
        dbu = int(fields[0])
    elif kind == "die":
        die = db.Box(*map(int, fields))
    elif kind == "core":
        core = db.Box(*map(int, fields))
    elif kind == "unit":
        key, colour, label = fields
        units.append(key)
        colour_of[key] = int(colour[1:], 16)
        label_of[key] = label
    elif kind == "macro":
        macros.append((fields[0], db.Box(*map(int, fields[1:]))))
    elif kind == "pin":
        pins.append(db.Box(*map(int, fields)))
    elif kind == "cell":
        cells.setdefault(fields[0], []).append(db.Box(*map(int, fields[1:])))

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
styles = []


def layer(colour):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour))
    return index


def outline(box, line):
    return db.Region(box) - db.Region(box.enlarged(-line, -line))


font = db.TextGenerator.default_generator()


def text(label, height, box, vertical=False):
    shapes = font.text(label.upper(), layout.dbu, height / dbu)
    if vertical:
        shapes.transform(db.Trans.R90)
    shift = box.center() - shapes.bbox().center()
    return shapes.moved(shift.x, shift.y)


# layers, bottom first
unit_layer = {key: layer(colour_of[key]) for key in ["none"] + units}
macro_layer = layer(0xF4F4F4)
frame_layer = layer(0x404040)
core_layer = layer(0xA0A0A0)
pin_layer = layer(0x606060)
text_layer = layer(0x000000)

um = dbu

# cells by unit
# Gaps of up to a micron between cells of one unit are closed, so that a unit reads as an area at this scale.
gap = int(0.5 * um)
for key, boxes in cells.items():
    region = db.Region()
    for box in boxes:
        region.insert(box)
    top.shapes(unit_layer[key]).insert(region.sized(gap).sized(-gap))

# die, core and pins
top.shapes(frame_layer).insert(outline(die, int(0.4 * um)))
top.shapes(core_layer).insert(outline(core, int(0.25 * um)))
for pin in pins:
    top.shapes(pin_layer).insert(pin.enlarged(max(0, int(0.6 * um) - pin.width() // 2),
                                              max(0, int(0.6 * um) - pin.height() // 2)))

# macros, named
for label, box in macros:
    top.shapes(macro_layer).insert(box)
    top.shapes(frame_layer).insert(outline(box, int(0.5 * um)))
    height = 4.5 * um if box.width() > 20 * um else 3.4 * um
    top.shapes(text_layer).insert(text(label, height, box, vertical=box.height() > box.width()))

# legend below the die
legend = units + ["none"]
columns = 3
rows = (len(legend) + columns - 1) // columns
row_pitch = int(6.5 * um)
column_pitch = die.width() // columns
swatch = int(4.2 * um)
legend_top = die.bottom - int(4 * um)
for position, key in enumerate(legend):
    x = die.left + (position // rows) * column_pitch
    y = legend_top - (position % rows) * row_pitch
    top.shapes(unit_layer[key]).insert(db.Box(x, y - swatch, x + swatch, y))
    shapes = font.text(label_of[key].upper(), layout.dbu, 3.6)
    shift = db.Point(x + swatch + int(1.5 * um), y - swatch // 2) - db.Point(0, shapes.bbox().center().y)
    top.shapes(text_layer).insert(shapes.moved(shift.x, shift.y))
legend_bottom = legend_top - rows * row_pitch + (row_pitch - swatch)

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("scale-bar-visible", "false")
view.show_layout(layout, False)
for index, colour in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.dither_pattern = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = int(2 * um)
area = db.Box(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 3, 0, area.to_dtype(layout.dbu), False)
print(f"{picture}: {width} x {height} pixels")
