import re

import pya

# SETTINGS
# Given with -rd: def_file, lefs, gds_files, tech_file, out_file and
# allow_empty, a pattern of macros that have no drawn layout.
lef_files = lefs.split()
layout_files = gds_files.split()

# DESIGN FROM DEF
# The technology gives the layer map. Its own LEF paths count from the DEF's
# folder, so every LEF is named here with its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every LEF macro stands in the DEF as its abstract. Each is emptied and
# filled from the GDS files, which overwrite cells of the same name.
macros = set()
for lef in lef_files:
    with open(lef) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in macros:
        cell.clear()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in layout_files:
    layout.read(gds, cell_options)

missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.name in macros and child.is_empty() and not re.fullmatch(allow_empty, child.name):
        missing.append(child.name)
if missing:
    raise RuntimeError("no layout for " + ", ".join(sorted(missing)))

# OUTPUT
# Only the design's own hierarchy is written, cells as instances.
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(out_file, save_options)
print("wrote", out_file, "top cell", top.name)
