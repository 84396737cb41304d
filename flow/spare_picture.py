# Usage: klayout -zz -rd def_file=FINAL.def -rd lefs="LEF..." -rd image=OUT.png -r spare_picture.py
#
# Draws every placed cell of a level as a grey box, macros as outlines, and
# each spare group (cells named spare_g<N>_) in red, 1 um wider on each side,
# so that the groups stand out at the picture's scale.

import re

import pya


def read_sizes(paths):
    sizes = {}
    for path in paths.split():
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        cells[name] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


sizes = read_sizes(lefs)
die, cells = read_def(def_file)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("SPARES")
grey = layout.layer(1, 0)
red = layout.layer(2, 0)
edge = layout.layer(3, 0)
line = 0.3


def outline(x0, y0, x1, y1):
    for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        top.shapes(edge).insert(pya.DBox(*box))


outline(*die)
groups = {}
for name, (master, x, y, orient) in cells.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    match = re.match(r"spare_g(\d+)_", name)
    if match:
        box = groups.setdefault(match.group(1), [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    elif height > 5:
        outline(x, y, x + width, y + height)
    else:
        top.shapes(grey).insert(pya.DBox(x, y, x + width, y + height))
for x0, y0, x1, y1 in groups.values():
    top.shapes(red).insert(pya.DBox(x0 - 1, y0 - 1, x1 + 1, y1 + 1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer, color in ((1, 0xc8c8c8), (2, 0xd00000), (3, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 1, die[1] - 1, die[2] + 1, die[3] + 1))
view.save_image(image, 1200, int(1200 * (die[3] - die[1] + 2) / (die[2] - die[0] + 2)))
print(f"spare groups marked {len(groups)}")
