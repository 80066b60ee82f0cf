import csv
import pathlib
import struct
import sys
import zlib

import numpy

# static drop is linear in current, so the map at 1.25 times the virus power
# scales the drop that sign-off finds at the virus power
SCALE = 1.25
PIXELS = 400


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            numbers = []
            for field in row:
                try:
                    numbers.append(float(field))
                except ValueError:
                    pass
            if len(numbers) >= 3:
                points.append(numbers[-3:])
    if not points:
        sys.exit(f"ir_map: no node voltages in {path}")
    return numpy.array(points)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    # blue for no drop through green and yellow to red
    stops = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 40]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    share = (position - low)[..., None]
    return stops[low] * (1 - share) + stops[low + 1] * share


def rail_map(points, ground, supply, picture, top=None, marks=()):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = (volts if ground else supply - volts) * SCALE
    worst = int(numpy.argmax(drop))
    left, bottom = x.min(), y.min()
    span = max(x.max() - left, y.max() - bottom) or 1.0
    columns = numpy.clip(((x - left) / span * (PIXELS - 1)).astype(int), 0, PIXELS - 1)
    rows = numpy.clip(((y - bottom) / span * (PIXELS - 1)).astype(int), 0, PIXELS - 1)
    grid = numpy.full((PIXELS, PIXELS), -1.0)
    numpy.maximum.at(grid, (PIXELS - 1 - rows, columns), drop)

    # each node also covers its neighbouring pixels, which closes the gaps between rows
    spread = grid.copy()
    for shift_row in (-1, 0, 1):
        for shift_column in (-1, 0, 1):
            spread = numpy.maximum(spread, numpy.roll(numpy.roll(grid, shift_row, 0), shift_column, 1))

    # colours run from no drop to the worst drop of the rail, or to a top
    # that several maps share
    rgb = numpy.where(spread[..., None] < 0, 255.0, colour(spread / max(top or drop.max(), 1e-9)))

    # marked places as black crosses
    for mark_x, mark_y in marks:
        column = int(numpy.clip((mark_x - left) / span * (PIXELS - 1), 0, PIXELS - 1))
        row = PIXELS - 1 - int(numpy.clip((mark_y - bottom) / span * (PIXELS - 1), 0, PIXELS - 1))
        for step in range(-4, 5):
            for across in (-1, 0, 1):
                rgb[numpy.clip(row + step, 0, PIXELS - 1), numpy.clip(column + across, 0, PIXELS - 1)] = 0
                rgb[numpy.clip(row + across, 0, PIXELS - 1), numpy.clip(column + step, 0, PIXELS - 1)] = 0
    write_png(picture, rgb)
    return drop[worst], x[worst], y[worst]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ir_map.py IR_FOLDER OUT_FOLDER [SUPPLY_VOLTS]")
    ir_folder = pathlib.Path(sys.argv[1])
    out_folder = pathlib.Path(sys.argv[2])
    supply = float(sys.argv[3]) if len(sys.argv) > 3 else 1.2
    limit_pct = 2.0
    out_folder.mkdir(parents=True, exist_ok=True)
    lines = []
    worst_pct = 0.0
    for net, ground in (("VDD", False), ("VSS", True)):
        source = ir_folder / f"{net}.voltage.csv"
        if not source.exists():
            sys.exit(f"ir_map: no {source}")
        drop, x, y = rail_map(read_voltages(source), ground, supply, out_folder / f"ir_{net}.png")
        percent = 100.0 * drop / supply
        worst_pct = max(worst_pct, percent)
        lines.append(f"{net} worst drop {1000 * drop:.2f} mV ({percent:.3f}% of {supply} V) at ({x:.1f}, {y:.1f}) um, "
                     f"1.25 times virus power, limit {limit_pct}%")
    report = out_folder / "ir_drop.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if worst_pct <= limit_pct else 1


if __name__ == "__main__":
    sys.exit(main())
