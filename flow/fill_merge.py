import os

import pya

final_dir = os.path.join(os.environ["FLOW_DIR"], "final")
top_name = "ascolite"
target = os.path.join(final_dir, top_name + "_metal_filled.gds")

layout = pya.Layout()
layout.read(target)
top = layout.cell(top_name)
fill = pya.Layout()
fill.read(os.path.join(final_dir, "fill_proxy_filled.gds"))
fill_top = fill.cell(top_name)

# the Activ and GatPoly fill of the stand-in joins the metal-filled layout
copies = {}
for cell in fill.each_cell():
    if cell.name.endswith("FILL_CELL"):
        copy = layout.create_cell(cell.name)
        copy.copy_shapes(cell)
        copies[cell.cell_index()] = copy.cell_index()
for instance in fill_top.each_inst():
    if instance.cell_index in copies:
        array = instance.cell_inst.dup()
        array.cell_index = copies[instance.cell_index]
        top.insert(array)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.path.join(final_dir, top_name + ".gds.partial.gds"), options)
print("fill merge: %d fill arrays" % sum(1 for instance in fill_top.each_inst() if instance.cell_index in copies))
