import json
import os
import sys
import time

import pya

# Metal density per 800 um window as the kit's density deck counts it:
# (drawing + filler) - slit, merged; windows of 800 um stepped by 400 um from
# the prBoundary's lower left, plus windows ending on the top and right edges.
# Fill shapes never overlap drawing or other fill, so the base layout (drawing
# plus first-pass fill) is measured once and each second-pass fill is added.

base_gds = os.environ["BASE_GDS"]
fill_dirs = os.environ["FILL_DIRS"].split()
output = os.environ["DENSITY_JSON"]
numbers = {"Met2": 10, "Met3": 30, "Met4": 50, "Met5": 67}
metals = {name: numbers[name] for name in os.environ.get("DENSITY_METALS", "Met2 Met3 Met4 Met5").split()}
size = 800.0
step = 400.0


def fail(message):
    raise RuntimeError(message)


def starts(low, high):
    count = max(1 + int((high - low - size) // step), 1)
    values = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        values.append(high - size)
    return values


def cell_areas(region, cuts_x, cuts_y, dbu):
    areas = {}
    for i in range(len(cuts_x) - 1):
        for j in range(len(cuts_y) - 1):
            box = pya.Box(int(round(cuts_x[i] / dbu)), int(round(cuts_y[j] / dbu)),
                          int(round(cuts_x[i + 1] / dbu)), int(round(cuts_y[j + 1] / dbu)))
            areas[(i, j)] = region.area(box) * dbu * dbu
    return areas


start = time.time()
base = pya.Layout()
base.read(base_gds)
top = base.cell("ascolite")
dbu = base.dbu
# chip area as the deck takes it: prBoundary, else the seal ring's boundary
boundary_layer = base.find_layer(189, 0)
if boundary_layer is None:
    boundary_layer = base.find_layer(39, 4)
if boundary_layer is None:
    fail("no prBoundary or EdgeSeal boundary in " + base_gds)
chip = pya.Region(top.begin_shapes_rec(boundary_layer)).merged()
if chip.count() != 1:
    fail("expected one chip boundary polygon, found %d" % chip.count())
print("chip boundary from %s: %s" % (base.get_info(boundary_layer), chip.bbox().to_dtype(dbu)))
chip_box = chip.bbox().to_dtype(dbu)
chip_area = chip.area() * dbu * dbu
xs = starts(chip_box.left, chip_box.right)
ys = starts(chip_box.bottom, chip_box.top)
cuts_x = sorted(set(xs + [x + size for x in xs]))
cuts_y = sorted(set(ys + [y + size for y in ys]))
windows = [(x, y) for x in xs for y in ys]


def window_area(cells, x, y):
    i0, i1 = cuts_x.index(x), cuts_x.index(x + size)
    j0, j1 = cuts_y.index(y), cuts_y.index(y + size)
    return sum(cells[(i, j)] for i in range(i0, i1) for j in range(j0, j1))


def layer_region(layout, cell, number, datatype):
    found = layout.find_layer(number, datatype)
    if found is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(found))


result = {"chip_area": chip_area, "chip_box": str(chip_box), "window_x": xs, "window_y": ys, "metals": {}}
for metal, number in metals.items():
    drawn = layer_region(base, top, number, 0) + layer_region(base, top, number, 22)
    slit = layer_region(base, top, number, 24)
    if drawn.is_empty():
        fail("no %s shapes in %s" % (metal, base_gds))
    material = (drawn - slit) if not slit.is_empty() else drawn.merged()
    total = material.area() * dbu * dbu
    cells = cell_areas(material, cuts_x, cuts_y, dbu)
    entry = {"base_total": total, "slit_shapes": slit.count(), "spacings": {}}
    result["metals"][metal] = entry
    entry["base_windows"] = {"%g,%g" % w: window_area(cells, *w) for w in windows}
    print("%s base %.0f um2 (%.2f%%), %d slit shapes, %.0f s" % (metal, total, 100 * total / chip_area, slit.count(),
                                                               time.time() - start))
    sys.stdout.flush()

    for directory in fill_dirs:
        label, path = directory.split("=")
        name = os.path.join(path, "dense_fill_%s.gds" % metal)
        done_file = os.environ.get("WAIT_DONE")
        while done_file and label != "0.43":
            lines = open(done_file).read().split("\n") if os.path.exists(done_file) else []
            states = [line.split()[2] for line in lines if line.split()[:2] == [label, metal]]
            if states:
                if states[-1] != "rc=0":
                    fail("fill pass %s %s ended with %s" % (label, metal, states[-1]))
                break
            time.sleep(20)
        if not os.path.exists(name):
            fail("no " + name)
        fill = pya.Layout()
        fill.read(name)
        if abs(fill.dbu - dbu) > 1e-12:
            fail("database unit differs in " + name)
        fill_region = layer_region(fill, fill.cell("ascolite"), number, 22).merged()
        if fill_region.is_empty():
            fail("no fill in " + name)
        if not (fill_region & material).is_empty():
            fail("fill overlaps drawing or first-pass fill in " + name)
        fill_total = fill_region.area() * dbu * dbu
        fill_cells = cell_areas(fill_region, cuts_x, cuts_y, dbu)
        densities = {}
        for w in windows:
            densities["%g,%g" % w] = (entry["base_windows"]["%g,%g" % w] + window_area(fill_cells, *w)) / (size * size)
        lowest = min(densities, key=densities.get)
        entry["spacings"][label] = {"fill_total": fill_total, "global": (total + fill_total) / chip_area,
                                    "lowest_window": lowest, "lowest": densities[lowest], "windows": densities}
        print("%s %s global %.2f%% lowest window %.2f%% at %s, %.0f s" % (metal, label, 100 * (total + fill_total) / chip_area,
                                                                          100 * densities[lowest], lowest, time.time() - start))
        sys.stdout.flush()

with open(output, "w") as handle:
    json.dump(result, handle, indent=1)
