# Usage: klayout -zz -rd def_file=FINAL.def -rd start_def=RELEASED.def -rd lefs="LEF..." -rd image=OUT.png -r eco_picture.py
#
# Draws every placed cell of a level as a grey box and the cells that the
# released layout does not hold in red, 1 um wider on each side, so that the
# ECO's cells stand out at the picture's scale.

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
        cells[name] = (master, float(x) / units, float(y) / units)
    return die, cells


sizes = read_sizes(lefs)
die, cells = read_def(def_file)
_, released = read_def(start_def)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ECO")
grey = layout.layer(1, 0)
red = layout.layer(2, 0)
edge = layout.layer(3, 0)
line = 0.3
for box in ((die[0], die[1], die[2], die[1] + line), (die[0], die[3] - line, die[2], die[3]),
            (die[0], die[1], die[0] + line, die[3]), (die[2] - line, die[1], die[2], die[3])):
    top.shapes(edge).insert(pya.DBox(*box))
added = 0
for name, (master, x, y) in cells.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    if name in released:
        top.shapes(grey).insert(pya.DBox(x, y, x + width, y + height))
    else:
        top.shapes(red).insert(pya.DBox(x - 1, y - 1, x + width + 1, y + height + 1))
        added += 1

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer, color, dither in ((1, 0xb0b0b0, 0), (2, 0xd00000, 0), (3, 0x000000, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 1, die[1] - 1, die[2] + 1, die[3] + 1))
view.save_image(image, 1200, int(1200 * (die[3] - die[1] + 2) / (die[2] - die[0] + 2)))
print(f"cells marked {added}")
