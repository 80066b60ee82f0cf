import re
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
GDS_LAYER = (134, 0)
LAYER = "TopMetal2"
SHOWN = 10


def def_statements(text, section):
    match = re.search(r"^%s\b.*?$(.*?)^END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def via_tops(text):
    tops = {}
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        boxes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if layer == LAYER:
                boxes.append(db.Box(int(x1), int(y1), int(x2), int(y2)))
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if layers and layers.group(3) == LAYER:
            cut_x, cut_y = map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", statement).groups())
            space_x, space_y = map(int, re.search(r"\+ CUTSPACING (\d+) (\d+)", statement).groups())
            enclosure = list(map(int, re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()))
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            rows, cols = map(int, rowcol.groups()) if rowcol else (1, 1)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            dx, dy = map(int, origin.groups()) if origin else (0, 0)
            if offset:
                dx += int(offset.group(3))
                dy += int(offset.group(4))
            half_w = (cols * cut_x + (cols - 1) * space_x) // 2 + enclosure[2]
            half_h = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure[3]
            boxes.append(db.Box(dx - half_w, dy - half_h, dx + half_w, dy + half_h))
        if boxes:
            tops[name] = boxes
    return tops


def lef_width(paths):
    for path in paths:
        text = open(path).read()
        match = re.search(r"LAYER %s\b(.*?)END %s" % (LAYER, LAYER), text, re.S)
        if match:
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(1), re.M)
            if width:
                return float(width.group(1))
    return None


def def_region(path, lefs):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tops = via_tops(text)
    region = db.Region()
    regular_width = None

    # wiring of special and regular nets
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in def_statements(text, section):
            for wire in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                wire = re.split(r"\+ (?!SHAPE|MASK|STYLE)[A-Z]+", wire)[0]
                tokens = wire.split()
                if not tokens:
                    continue
                layer = tokens[0]
                width = 0
                if special:
                    width = int(tokens[1])
                elif layer == LAYER:
                    if regular_width is None:
                        regular_width = lef_width(lefs)
                        if regular_width is None:
                            sys.exit("tm2 spacing: FAIL: no %s width in the LEF files" % LAYER)
                    width = round(regular_width * units)
                points = []
                x = y = None
                for point, via in re.findall(r"\(([^)]*)\)|(\b[A-Za-z_][\w\[\]$./-]*)", wire[wire.find("("):] if "(" in wire else ""):
                    if point:
                        values = point.split()
                        x = int(values[0]) if values[0] != "*" else x
                        y = int(values[1]) if values[1] != "*" else y
                        extension = int(values[2]) if len(values) > 2 else None
                        points.append((x, y, extension))
                    elif via in tops and x is not None:
                        for box in tops[via]:
                            region.insert(box.moved(x, y))
                if layer != LAYER or width == 0:
                    continue
                half = width // 2
                for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                    # special wires end flush, regular ones half a width beyond
                    start = e1 if e1 is not None else (0 if special else half)
                    end = e2 if e2 is not None else (0 if special else half)
                    if y1 == y2:
                        low, high = sorted([(x1, start), (x2, end)])
                        region.insert(db.Box(low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
                    elif x1 == x2:
                        low, high = sorted([(y1, start), (y2, end)])
                        region.insert(db.Box(x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
                    else:
                        sys.exit("tm2 spacing: FAIL: diagonal %s wire at (%d %d)" % (LAYER, x1, y1))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                if layer == LAYER:
                    region.insert(db.Box(int(x1), int(y1), int(x2), int(y2)))
            for layer, coordinates in re.findall(r"\+ POLYGON (\S+) ((?:\( [^)]* \) ?)+)", statement):
                if layer == LAYER:
                    values = [tuple(int(v) for v in p.split()) for p in re.findall(r"\(([^)]*)\)", coordinates)]
                    region.insert(db.Polygon([db.Point(x, y) for x, y in values]))

    # pins
    for statement in def_statements(text, "PINS"):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ |SPACING \d+ |DESIGNRULEWIDTH \d+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if layer != LAYER:
                continue
            if not placed:
                sys.exit("tm2 spacing: FAIL: %s pin without a place" % LAYER)
            box = db.Box(int(x1), int(y1), int(x2), int(y2))
            turn = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}[placed.group(3)]
            region.insert(box.transformed(db.Trans(db.Vector(int(placed.group(1)), int(placed.group(2)))) * db.Trans(turn)))
    return region, units


def gds_region(path):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(*GDS_LAYER), 0)
    options.create_other_layers = False
    layout.read(path, options)
    # stray library cells can stand beside the chip as further top cells
    top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
    layer = layout.find_layer(*GDS_LAYER)
    if layer is None:
        sys.exit("tm2 spacing: FAIL: %s has no layer %d/%d" % (path, *GDS_LAYER))
    region = db.Region()
    region.insert(top.begin_shapes_rec(layer))
    return region, round(1.0 / layout.dbu)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_tm2_spacing.py DEF|GDS [LEF ...]")
    path = sys.argv[1]
    if path.endswith((".gds", ".gds.gz", ".gds2")):
        region, units = gds_region(path)
    else:
        region, units = def_region(path, sys.argv[2:])
    region.merge()
    if region.is_empty():
        sys.exit("tm2 spacing: FAIL: no %s shapes in %s" % (LAYER, path))

    def dbu(um):
        return round(um * units)

    # Parts wider than the limit, and every line beside them. Shielding is off
    # because the wide parts lie inside the region and would hide each other.
    wide = region.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2)) & region
    errors = region.separation_check(wide, dbu(SPACE_UM), min_projection=dbu(RUN_UM) + 1, shielded=False)
    near = region.separation_check(wide, dbu(4 * SPACE_UM), min_projection=dbu(RUN_UM) + 1, shielded=False)
    closest = min((pair.distance() for pair in near.each()), default=None)

    print("tm2 spacing: %s: %d merged %s shapes, %d of them with parts wider than %.1f um"
          % (path, region.count(), LAYER, region.interacting(wide).count(), WIDE_UM))
    if closest is None:
        print("tm2 spacing: no line within %.1f um of a wide line over %.0f um of run" % (4 * SPACE_UM, RUN_UM))
    else:
        print("tm2 spacing: closest line beside a wide line over %.0f um of run: %.3f um (limit %.1f um)"
              % (RUN_UM, closest / units, SPACE_UM))
    for number, pair in enumerate(errors.each()):
        if number >= SHOWN:
            print("tm2 spacing: ...")
            break
        box = pair.bbox()
        print("tm2 spacing: %.3f um apart at (%.2f %.2f) to (%.2f %.2f) um"
              % (pair.distance() / units, box.left / units, box.bottom / units, box.right / units, box.top / units))
    if errors.count():
        print("tm2 spacing: FAIL: %d places closer than %.1f um" % (errors.count(), SPACE_UM))
        return 1
    print("tm2 spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
