import os

import pya

final_dir = os.path.join(os.environ["FLOW_DIR"], "final")
top_name = "ascolite"

layout = pya.Layout()
layout.read(os.path.join(final_dir, top_name + "_unfilled.gds"))
top = layout.cell(top_name)

# The kit's Activ and GatPoly fill does not finish on the real die, so it runs
# on a stand-in that holds only what it keeps away from: every instance as a
# box of Activ and GatPoly, the seal ring and the no-fill marks.
proxy = pya.Layout()
proxy.dbu = layout.dbu
proxy_top = proxy.create_cell(top_name)
blocked = pya.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("VIA_", "sealring")):
        continue
    blocked.insert(instance.bbox())
blocked.merge()
for number in (1, 5):
    proxy_top.shapes(proxy.layer(number, 0)).insert(blocked)
for number, datatype in ((1, 23), (5, 23)):
    found = layout.find_layer(number, datatype)
    if found is not None:
        proxy_top.shapes(proxy.layer(number, datatype)).insert(pya.Region(top.begin_shapes_rec(found)))

# the seal ring's own front-end layers, which the fill keeps its distance to
seal = layout.cell("sealring")
if seal is None:
    raise RuntimeError("fill proxy: no seal ring")
for instance in top.each_inst():
    if instance.cell_index == seal.cell_index():
        placement = instance.cplx_trans
for number, datatype in ((39, 0), (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (31, 0), (46, 21)):
    found = layout.find_layer(number, datatype)
    if found is not None:
        ring = pya.Region(seal.begin_shapes_rec(found)).transformed(placement)
        proxy_top.shapes(proxy.layer(number, datatype)).insert(ring)
proxy.write(os.path.join(final_dir, "fill_proxy.gds"))
print("fill proxy: %d blocked polygons" % blocked.count())
