# Usage: klayout -zz -rd def_file=FINAL.def -rd start_def=START.def -rd lefs="LEF..." -rd image=OUT.png -r spare_wires_picture.py
#
# Draws the cells of a metal-only ECO's region as grey boxes, the spare
# cells on its changed nets in red and the wires of every net whose routing
# differs from the start DEF in blue, and counts those nets.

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
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[name] = (master, float(x) / units, float(y) / units)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for entry in section.split(";")[:-1]:
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routing = entry[entry.index("+ ROUTED"):] if "+ ROUTED" in entry else ""
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:entry.index("+ ROUTED")] if routing else entry)
        nets[name] = (" ".join(routing.split()), pins)
    return units, cells, nets


def segments(routing, units):
    """Straight pieces of a net's routing, in um"""
    pieces = []
    routing = re.sub(r"\b(RECT|VIRTUAL)\s*\([^)]*\)", " ", routing)
    for path in re.split(r"\bNEW\b|\+ ROUTED", routing):
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", path):
            x = x if px == "*" else float(px) / units
            y = y if py == "*" else float(py) / units
            points.append((x, y))
        pieces += zip(points, points[1:])
        pieces += [(point, point) for point in points[:1]]
    return pieces


sizes = read_sizes(lefs)
units, cells, nets = read_def(def_file)
_, _, start_nets = read_def(start_def)
changed = sorted(name for name, (routing, _) in nets.items()
                 if name not in start_nets or start_nets[name][0] != routing)
spares = {cell for name in changed for cell, _ in nets[name][1]
          if cell.startswith("spare_") and "_tie" not in cell}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ECO")
grey = layout.layer(1, 0)
red = layout.layer(2, 0)
blue = layout.layer(3, 0)
width = 0.4
box = pya.DBox()
for name in changed:
    for (x1, y1), (x2, y2) in segments(nets[name][0], units):
        wire = pya.DBox(min(x1, x2) - width / 2, min(y1, y2) - width / 2, max(x1, x2) + width / 2, max(y1, y2) + width / 2)
        top.shapes(blue).insert(wire)
        box += wire
box = box.enlarged(15, 15)
for name, (master, x, y) in cells.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    shape = pya.DBox(x, y, x + cell_width, y + cell_height)
    if not shape.overlaps(box):
        continue
    if name in spares:
        top.shapes(red).insert(shape.enlarged(0.5, 0.5))
    else:
        top.shapes(grey).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer, color in ((1, 0xc8c8c8), (2, 0xd00000), (3, 0x1040e0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box)
view.save_image(image, 1200, int(1200 * box.height() / box.width()))
print(f"nets whose wires changed {len(changed)}, spare cells on them {len(spares)}")
for name in changed:
    print(f"  {name}")
