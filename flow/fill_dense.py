import os
import time

import pya

final_dir = os.path.join(os.environ["FLOW_DIR"], "final")
top_name = "ascolite"
metal = os.environ["FILL_METAL"]
number = {"Met2": 10, "Met3": 30, "Met4": 50, "Met5": 67}[metal]
start = time.time()

layout = pya.Layout()
layout.read(os.path.join(final_dir, top_name + "_metal_filled.gds"))
top = layout.cell(top_name)
dbu = layout.dbu
store = pya.DeepShapeStore()


def um(value):
    return int(round(value / dbu))


def deep(datatype, layer_number=number):
    found = layout.find_layer(layer_number, datatype)
    if found is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(found), store)


def flat(region):
    return pya.Region(list(region.each()))


# Fill shapes are 1 to 5 um wide and keep 0.42 um from other fill (MFil.a1,
# MFil.a2, MFil.b), which the kit's own fill pattern leaves unused in most
# gaps between routes. The 10 nm above that leave room to move each fill
# instance onto the 5 nm grid afterwards.
clearance = 0.43
grid = um(0.005)

# The spacing to wires of the layer (0.42 um in MFil.c) sets the capacitance
# that the fill adds to signal nets. Each metal takes the largest spacing that
# leaves its lowest 800 um window 2 points above the kit's 25% (specification,
# metal fill spacing); a study may set one spacing for all.
wire_spacings = {"Met2": 0.43, "Met3": 0.6, "Met4": 0.6, "Met5": 1.0}
wire_spacing = float(os.environ.get("FILL_WIRE_SPACING", wire_spacings[metal]))
if wire_spacing < clearance:
    raise RuntimeError("dense fill: wire spacing %.3f um is under %.2f um" % (wire_spacing, clearance))

inside = deep(0, 39).merged().holes()
if inside.is_empty():
    raise RuntimeError("dense fill: no seal ring")
blocked = (deep(0) + deep(2)).sized(um(wire_spacing)) + deep(22).sized(um(clearance))
free = flat(inside - blocked)

# The second pass stays off the SRAMs and the pad cells to leave the
# foundry views as delivered.
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "bondpad")):
        free -= pya.Region(instance.bbox())
free -= flat(deep(0, 26).sized(um(1.0)))
for datatype, layer_number in ((23, number), (24, number), (0, 160)):
    free -= flat(deep(datatype, layer_number))
free.merge()
free_area = free.area() * dbu * dbu

# larger shapes first, then strips both ways, then minimum squares
fill = pya.Layout()
fill.dbu = dbu
fill_top = fill.create_cell(top_name)
filler = fill.layer(number, 22)
for width, height in ((4.5, 4.5), (1.0, 4.5), (4.5, 1.0), (1.0, 1.0)):
    cell = fill.create_cell("%s_D%dx%d_FILL_CELL" % (metal, width * 10, height * 10))
    footprint = pya.Box(0, 0, um(width), um(height))
    cell.shapes(filler).insert(footprint)
    remaining = pya.Region()
    unfilled = pya.Region()
    fill_top.fill_region(free, cell.cell_index(), footprint,
                         pya.Vector(um(width + clearance), 0), pya.Vector(0, um(height + clearance)),
                         None, remaining, pya.Vector(um(clearance), um(clearance)), unfilled)
    free = remaining + unfilled

# each fill polygon gets its own origin, so instances are snapped to the grid
for instance in list(fill_top.each_inst()):
    displacement = instance.trans.disp
    snapped = pya.Vector(grid * round(displacement.x / grid), grid * round(displacement.y / grid))
    if snapped != displacement:
        instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), snapped)

# Shapes from neighbouring fill polygons can land closer than 0.42 um or
# overlap, so every fill instance (one shape or a row of them) that is not
# alone within half that distance is dropped.
reach = um(clearance / 2) - 1
grown = pya.Region([instance.bbox().enlarged(reach, reach) for instance in fill_top.each_inst()])
alone = set(str(polygon.bbox()) for polygon in grown.merged().each() if polygon.is_box())
dropped = 0
for instance in list(fill_top.each_inst()):
    if str(instance.bbox().enlarged(reach, reach)) not in alone:
        dropped += 1
        instance.delete()

added = pya.Region(fill_top.begin_shapes_rec(filler)).area() * dbu * dbu

options = pya.SaveLayoutOptions()
options.write_context_info = False
fill.write(os.path.join(final_dir, "dense_fill_%s.gds" % metal), options)
print("dense fill: %s %.2f um from wires, %.0f um2 free, %.0f um2 added, %d instances dropped, %.0f s"
      % (metal, wire_spacing, free_area, added, dropped, time.time() - start))
