# GDS from the final DEF and the kit's cell layouts (klayout -zz -r)
#
# Variables from -rd: def_file, gds_file, tech_file (the platform's .lyt),
# lef_files and cell_gds (space-separated lists), top.

import sys

import pya

# LEF and DEF through the platform's layer map. The LEF list replaces the
# .lyt's own, whose paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the DEF keep only their name, so the kit's layouts replace
# them. Vias are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file_name in cell_gds.split():
    layout.read(file_name)

# The SRAMs have no layout and stay empty as black boxes. Any other empty
# cell is an error.
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

# Block pins. The DEF gives each pin shape on the pin purpose (datatype
# 251) and its name on the label purpose (datatype 2). The cells carry
# their pin names as text on the pin purpose over drawn metal, so every
# block pin gets the same: its shape on the drawn layer and on the pin
# purpose, and its name on the pin purpose.
metal_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
for name, number in metal_layers.items():
    drawn_index = layout.layer(number, 0)
    label_index = layout.layer(number, 2)
    pin_index = layout.layer(number, 251)
    pins = [shape for shape in top_cell.shapes(pin_index).each() if not shape.is_text()]
    labels = [shape for shape in top_cell.shapes(label_index).each() if shape.is_text()]
    for shape in pins:
        top_cell.shapes(drawn_index).insert(shape)
    for shape in labels:
        top_cell.shapes(pin_index).insert(shape)
    if pins:
        print(f"[INFO] {name}: {len(pins)} pin shapes, {len(labels)} labels")

# Only the top cell's tree is written
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
output.write(gds_file)
print(f"[INFO] wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
