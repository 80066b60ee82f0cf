import os

import pya

final_dir = os.path.join(os.environ["FLOW_DIR"], "final")
top_name = "ascolite"
target = os.path.join(final_dir, top_name + "_metal_filled.gds")

layout = pya.Layout()
layout.read(target)
top = layout.cell(top_name)

# the stand-in's Activ and GatPoly fill and the dense metal fill join the
# metal-filled layout
sources = ["fill_proxy_filled.gds"] + ["dense_fill_Met%d.gds" % number for number in range(2, 6)]
arrays = 0
for source in sources:
    fill = pya.Layout()
    fill.read(os.path.join(final_dir, source))
    fill_top = fill.cell(top_name)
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
            arrays += 1

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.path.join(final_dir, top_name + ".gds.partial.gds"), options)
print("fill merge: %d fill arrays" % arrays)
