import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_TOP"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_layouts = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")] + os.environ["MACRO_GDS"].split()

# The technology's LEF path is relative to the DEF's folder, which would drop the vias
# with a warning only, so every LEF is given by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# empty the abstracts of cells and macros, keep the vias, then load the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {missing[:5]}")

# Pins come on the pin datatype (16) alone; a copy on the drawing datatype (20) makes
# them metal, or wires from above could stop short of them.
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# the top and what it calls, nothing else
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
stream.write(gds_file)
print(f"stream: wrote {gds_file}, {len(missing)} cells without layout")
