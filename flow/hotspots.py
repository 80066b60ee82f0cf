import csv
import math
import os
import pathlib
import re
import sys

import numpy

# static drop is linear in current, so 1.25 times the virus power scales the
# drop that sign-off finds at the virus power
SCALE = 1.25
SUPPLY_V = 1.2

SHARE = 0.95
PEAK_RADIUS_UM = 120.0
MERGE_RADIUS_UM = 240.0
BIN_UM = 10.0
BANK_REACH_UM = 170.0

BANK_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MONITOR_MASTER = "process_monitor"
EDIT = "widen nearest straps"
RAILS = (("VDD", False), ("VSS", True))
COLUMNS = ["rail", "name", "x_um", "y_um", "drop_mv", "drop_125_mv", "share_pct", "cause", "edit"]


def fail(message):
    sys.exit(f"hotspots: FAIL: {message}")


def read_voltages(path):
    if not path.exists():
        fail(f"no node voltages {path}")
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        try:
            columns = [header.index(name) for name in ("X location", "Y location", "Voltage")]
        except ValueError:
            fail(f"{path} has no X location, Y location and Voltage columns")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volt = (float(row[column]) for column in columns)
            except (IndexError, ValueError):
                fail(f"{path} line {number} does not parse: {','.join(row)[:80]}")
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path} holds no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def macro_sizes(names):
    # sizes come from the same LEF views that the layout flow reads
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lef"
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    sizes = {}
    for name in names:
        for folder in (platform, pdk, pathlib.Path("views")):
            path = folder / f"{name}.lef"
            if not path.exists():
                continue
            match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), path.read_text(), re.S)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                break
        if name not in sizes:
            fail(f"no LEF with the size of {name}")
    return sizes


def read_def(path):
    if not path.exists():
        fail(f"no DEF {path}")
    units = None
    rows = []
    macros = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("ROW "):
                fields = line.split()
                x, y = int(fields[3]), int(fields[4])
                count_x, count_y = int(fields[7]), int(fields[9])
                step_x = int(fields[11]) if len(fields) > 11 else 0
                rows.append((x, y, x + count_x * step_x, y, count_y))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += line
            if ";" not in line:
                continue
            if BANK_MASTER in statement or MONITOR_MASTER in statement:
                match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
                if not match:
                    fail(f"{path}: macro placement does not parse: {statement.strip()[:80]}")
                name, master, x, y, orient = match.groups()
                if master in (BANK_MASTER, MONITOR_MASTER):
                    macros.append((name, master, int(x), int(y), orient))
            statement = ""
    if units is None:
        fail(f"{path} has no UNITS")
    if not rows:
        fail(f"{path} has no rows")
    # the top row ends one row height above its origin
    heights = sorted({b[1] for b in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(r[0] for r in rows) / units, heights[0] / units,
            max(r[2] for r in rows) / units, (heights[-1] + height) / units)
    banks = [m for m in macros if m[1] == BANK_MASTER]
    monitors = [m for m in macros if m[1] == MONITOR_MASTER]
    if not banks:
        fail(f"{path} has no instance of {BANK_MASTER}")
    if not monitors:
        fail(f"{path} has no instance of {MONITOR_MASTER}")
    sizes = macro_sizes({BANK_MASTER, MONITOR_MASTER})
    boxes = {}
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    return core, boxes, [m[0] for m in banks], monitors[0][0]


def local_maxima(xs, ys, drop, worst):
    left, bottom = xs.min(), ys.min()
    columns = ((xs - left) / BIN_UM).astype(int)
    rows = ((ys - bottom) / BIN_UM).astype(int)
    grid = numpy.full((rows.max() + 1, columns.max() + 1), -numpy.inf)
    numpy.maximum.at(grid, (rows, columns), drop)

    # highest bin within the radius, from shifted copies of the grid
    reach = int(math.ceil(PEAK_RADIUS_UM / BIN_UM))
    padded = numpy.pad(grid, reach, constant_values=-numpy.inf)
    highest = numpy.full(grid.shape, -numpy.inf)
    for shift_row in range(-reach, reach + 1):
        for shift_column in range(-reach, reach + 1):
            if math.hypot(shift_row, shift_column) * BIN_UM > PEAK_RADIUS_UM:
                continue
            window = padded[reach + shift_row:reach + shift_row + grid.shape[0],
                            reach + shift_column:reach + shift_column + grid.shape[1]]
            numpy.maximum(highest, window, out=highest)
    peaks = numpy.argwhere((grid >= highest) & (grid >= SHARE * worst))

    # the node with the worst drop in each peak bin stands for it
    found = []
    for row, column in peaks:
        members = numpy.flatnonzero((rows == row) & (columns == column))
        node = members[numpy.argmax(drop[members])]
        found.append(node)
    found.sort(key=lambda node: -drop[node])
    kept = []
    for node in found:
        if all(math.hypot(xs[node] - xs[other], ys[node] - ys[other]) > MERGE_RADIUS_UM for other in kept):
            kept.append(node)
    return kept


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def grown(box, margin, limit):
    return (max(box[0] - margin, limit[0]), max(box[1] - margin, limit[1]),
            min(box[2] + margin, limit[2]), min(box[3] + margin, limit[3]))


def cause_of(x, y, core, bank_areas, quarter):
    edge = min(x - core[0], core[2] - x, y - core[1], core[3] - y)
    banks = [name.split(".")[0] for name, area in bank_areas.items() if inside(area, x, y)]
    if len(banks) > 1:
        return f"{edge:.0f} um inside the ring beside counter banks {' and '.join(banks)}"
    if banks:
        return f"{edge:.0f} um inside the ring beside counter bank {banks[0]}"
    if inside(quarter, x, y):
        return f"{edge:.0f} um inside the ring in the northeast quarter"
    if edge > (core[2] - core[0]) / 4:
        return f"{edge:.0f} um inside the ring"
    return f"{edge:.0f} um inside the ring between pad feeds"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hotspots.py IR_FOLDER DEF OUT_CSV")
    ir_folder = pathlib.Path(sys.argv[1])
    core, boxes, banks, monitor = read_def(pathlib.Path(sys.argv[2]))
    out = pathlib.Path(sys.argv[3])

    bank_areas = {name: grown(boxes[name], BANK_REACH_UM, core) for name in banks}
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    quarter = (middle_x, middle_y, core[2], core[3])
    if not inside(quarter, *boxes[monitor][:2]):
        print(f"hotspots: note: {monitor} lies outside the northeast quarter")

    spots = []
    for rail, ground in RAILS:
        xs, ys, volts = read_voltages(ir_folder / f"{rail}.voltage.csv")
        drop = volts if ground else SUPPLY_V - volts
        worst = drop.max()
        if worst <= 0:
            fail(f"{rail} shows no drop")
        in_core = (xs >= core[0]) & (xs <= core[2]) & (ys >= core[1]) & (ys <= core[3])
        if not in_core.any():
            fail(f"no {rail} node lies in the core")

        def row(name, node):
            x, y = xs[node], ys[node]
            return {"rail": rail, "name": name, "x_um": f"{x:.2f}", "y_um": f"{y:.2f}",
                    "drop_mv": f"{1000 * drop[node]:.3f}", "drop_125_mv": f"{1000 * SCALE * drop[node]:.3f}",
                    "share_pct": f"{100 * drop[node] / worst:.1f}",
                    "cause": cause_of(x, y, core, bank_areas, quarter), "edit": EDIT}

        indices = numpy.flatnonzero(in_core)
        peaks = local_maxima(xs[indices], ys[indices], drop[indices], worst)
        listed = []
        for number, peak in enumerate(peaks, start=1):
            listed.append(row(f"peak_{number}", indices[peak]))

        # The worst place of each known risk area is listed whatever its drop.
        # Within the merge radius of a listed spot it takes that spot's edit.
        areas = [(f"bank_{name.split('.')[0]}", area, f"counter bank {name.split('.')[0]} and its update logic")
                 for name, area in bank_areas.items()]
        areas.append(("northeast", quarter, "northeast quarter fed across the monitor keep-out"))
        for name, area, cause in areas:
            members = numpy.flatnonzero(in_core & (xs >= area[0]) & (xs <= area[2]) & (ys >= area[1]) & (ys <= area[3]))
            if members.size == 0:
                fail(f"no {rail} node in area {name}")
            spot = row(name, members[numpy.argmax(drop[members])])
            edge = min(float(spot["x_um"]) - core[0], core[2] - float(spot["x_um"]),
                       float(spot["y_um"]) - core[1], core[3] - float(spot["y_um"]))
            spot["cause"] = f"{cause} {edge:.0f} um inside the ring"
            for other in listed:
                if other["edit"] == EDIT and math.hypot(float(spot["x_um"]) - float(other["x_um"]),
                                                        float(spot["y_um"]) - float(other["y_um"])) <= MERGE_RADIUS_UM:
                    spot["edit"] = f"as {other['name']}"
                    break
            listed.append(spot)
        spots.extend(listed)
        print(f"hotspots: {rail} worst {1000 * SCALE * worst:.2f} mV at 1.25 times, {len(peaks)} peaks above "
              f"{100 * SHARE:.0f}%, {len(areas)} risk areas")

    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(spots)
    for spot in spots:
        print(f"hotspots: {spot['rail']} {spot['name']} at ({spot['x_um']}, {spot['y_um']}) um, "
              f"{spot['drop_125_mv']} mV at 1.25 times ({spot['share_pct']}%), {spot['cause']}, edit: {spot['edit']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
