import argparse
import csv
import os
import pathlib
import re
import struct
import sys
import zlib

import numpy

# static drop is linear in current, so the map at 1.25 times the virus power
# scales the drop that sign-off finds at the virus power
SCALE = 1.25
PIXELS = 400

# A pixel takes the weighted mean of the nodes within this distance and stays
# blank when there is none, so channels and halos wider than twice the radius
# show as gaps rather than as colour spread from their edges.
RADIUS_UM = 15.0

BLOCK_MASTERS = re.compile(r"RM_IHPSG13_|process_monitor$")
BLANK = (225, 225, 225)
OUTLINE = (110, 110, 110)
MARGIN = 12
BAR_GAP = 24
BAR_WIDTH = 18
TEXT_SCALE = 2

GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
}


def fail(message):
    sys.exit(f"ir_map: FAIL: {message}")


# Records name runs and paths within the checkout, never a folder of the build
# machine, so a path outside the checkout must be linked under build/ first.
def checkout_path(path, tool="ir_map"):
    relative = os.path.relpath(os.path.abspath(path))
    if relative == ".." or relative.startswith(".." + os.sep):
        sys.exit(f"{tool}: FAIL: {path} lies outside the checkout; link it under build/ and name it from there")
    return relative


def run_name(name, variable, tool="ir_map"):
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.+-]*", name or ""):
        sys.exit(f"{tool}: FAIL: '{name or ''}' is not a run name; set {variable} to the name of the run, as in {variable}=routing_7")
    return name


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


def read_blocks(def_path, lef_paths):
    # outlines of the SRAMs and the process monitor, placed by the DEF and
    # sized by the LEF views
    sizes = {}
    for lef in lef_paths:
        if not lef.exists():
            fail(f"no LEF {lef}")
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                master = None
    if not def_path.exists():
        fail(f"no DEF {def_path}")
    units = None
    blocks = []
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("END COMPONENTS"):
                break
            match = place.match(line)
            if not match or not BLOCK_MASTERS.search(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no SIZE of {master} ({name}) in the LEF files given")
            if units is None:
                fail(f"{def_path} has no UNITS line before its components")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            blocks.append((name, left, bottom, left + width, bottom + height))
    if not blocks:
        fail(f"{def_path} places no SRAM or process monitor")
    return blocks


def write_png(path, rgb, notes=None):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                    for key, value in (notes or {}).items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    # blue for no drop through green and yellow to red
    stops = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 40]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    share = (position - low)[..., None]
    return stops[low] * (1 - share) + stops[low + 1] * share


def text_mask(text, vertical=False):
    rows = []
    for row in range(7):
        line = ""
        for character in text:
            line += GLYPHS[character].split()[row] + "."
        rows.append([cell == "#" for cell in line[:-1]])
    mask = numpy.kron(numpy.array(rows), numpy.ones((TEXT_SCALE, TEXT_SCALE), dtype=bool))
    return numpy.rot90(mask) if vertical else mask


def stamp(rgb, mask, row, column):
    height, width = mask.shape
    area = rgb[row:row + height, column:column + width]
    area[mask[:area.shape[0], :area.shape[1]]] = 0


def tick_step(top):
    raw = top / 5
    power = 10 ** numpy.floor(numpy.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def tick_label(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def drop_field(x, y, drop, left, bottom, pitch):
    # mean drop per pixel, then a Gaussian-weighted mean over the radius
    columns = numpy.clip(numpy.rint((x - left) / pitch).astype(int), 0, PIXELS - 1)
    rows = numpy.clip(numpy.rint((y - bottom) / pitch).astype(int), 0, PIXELS - 1)
    rows = PIXELS - 1 - rows
    total = numpy.zeros((PIXELS, PIXELS))
    count = numpy.zeros((PIXELS, PIXELS))
    numpy.add.at(total, (rows, columns), drop)
    numpy.add.at(count, (rows, columns), 1.0)

    reach = RADIUS_UM / pitch
    span = int(numpy.floor(reach))
    pad = span
    total = numpy.pad(total, pad)
    count = numpy.pad(count, pad)
    weighted = numpy.zeros((PIXELS, PIXELS))
    weight = numpy.zeros((PIXELS, PIXELS))
    for down in range(-span, span + 1):
        for across in range(-span, span + 1):
            distance = numpy.hypot(down, across)
            if distance > reach:
                continue
            factor = numpy.exp(-0.5 * (2 * distance / reach) ** 2)
            window = (slice(pad + down, pad + down + PIXELS), slice(pad + across, pad + across + PIXELS))
            weighted += factor * total[window]
            weight += factor * count[window]
    field = numpy.full((PIXELS, PIXELS), numpy.nan)
    covered = weight > 0
    field[covered] = weighted[covered] / weight[covered]
    return field, count[pad:pad + PIXELS, pad:pad + PIXELS] > 0


def rail_map(points, ground, supply, picture, blocks, top=None, marks=(), notes=None):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = (volts if ground else supply - volts) * SCALE
    worst = int(numpy.argmax(drop))
    top = top or drop.max()
    left, bottom = x.min() - RADIUS_UM, y.min() - RADIUS_UM
    pitch = (max(x.max() - x.min(), y.max() - y.min()) + 2 * RADIUS_UM) / (PIXELS - 1)
    field, occupied = drop_field(x, y, drop, left, bottom, pitch)

    def column_of(value):
        return int(numpy.clip(round((value - left) / pitch), 0, PIXELS - 1))

    def row_of(value):
        return PIXELS - 1 - int(numpy.clip(round((value - bottom) / pitch), 0, PIXELS - 1))

    # Inside a macro only the pixels that hold one of its own supply pins keep
    # their colour, because the radius would otherwise carry the drop of the
    # surrounding rows over the macro's edge.
    inside = numpy.zeros((PIXELS, PIXELS), dtype=bool)
    for _, block_left, block_bottom, block_right, block_top in blocks:
        inside[row_of(block_top):row_of(block_bottom) + 1, column_of(block_left):column_of(block_right) + 1] = True
    pins = occupied.copy()
    for shift in ((0, 1), (0, -1), (1, 0), (-1, 0)):
        pins |= numpy.roll(occupied, shift, (0, 1))
    blank = numpy.isnan(field) | (inside & ~pins)
    rgb = numpy.where(blank[..., None], numpy.array(BLANK, dtype=float),
                      colour(numpy.nan_to_num(field) / max(top, 1e-9)))

    # macro outlines
    for _, block_left, block_bottom, block_right, block_top in blocks:
        north, south = row_of(block_top), row_of(block_bottom)
        west, east = column_of(block_left), column_of(block_right)
        rgb[north, west:east + 1] = rgb[south, west:east + 1] = OUTLINE
        rgb[north:south + 1, west] = rgb[north:south + 1, east] = OUTLINE

    # marked places as black crosses
    for mark_x, mark_y in marks:
        column, row = column_of(mark_x), row_of(mark_y)
        for step in range(-4, 5):
            for across in (-1, 0, 1):
                rgb[numpy.clip(row + step, 0, PIXELS - 1), numpy.clip(column + across, 0, PIXELS - 1)] = 0
                rgb[numpy.clip(row + across, 0, PIXELS - 1), numpy.clip(column + step, 0, PIXELS - 1)] = 0

    write_png(picture, with_scale(rgb, top), notes)
    return drop[worst], x[worst], y[worst]


def with_scale(rgb, top):
    # colour bar in mV to the right of the map, with a swatch for no node
    glyph_height = 7 * TEXT_SCALE
    label_width = 5 * (6 * TEXT_SCALE)
    width = MARGIN + PIXELS + BAR_GAP + BAR_WIDTH + 6 + label_width + 8 + glyph_height + MARGIN
    height = MARGIN + PIXELS + MARGIN
    canvas = numpy.full((height, width, 3), 255.0)
    canvas[MARGIN:MARGIN + PIXELS, MARGIN:MARGIN + PIXELS] = rgb

    bar_left = MARGIN + PIXELS + BAR_GAP
    bar_top = MARGIN + glyph_height // 2
    bar_bottom = MARGIN + PIXELS - 4 * glyph_height
    length = bar_bottom - bar_top
    fractions = numpy.linspace(1.0, 0.0, length)
    canvas[bar_top:bar_bottom, bar_left:bar_left + BAR_WIDTH] = colour(fractions)[:, None, :]
    canvas[bar_top - 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = OUTLINE
    canvas[bar_bottom, bar_left - 1:bar_left + BAR_WIDTH + 1] = OUTLINE
    canvas[bar_top:bar_bottom, bar_left - 1] = canvas[bar_top:bar_bottom, bar_left + BAR_WIDTH] = OUTLINE

    top_mv = 1000 * top
    step = tick_step(top_mv)
    for index in range(int(top_mv / step + 1e-9) + 1):
        value = index * step
        row = bar_bottom - 1 - int(round(value / top_mv * (length - 1)))
        canvas[row, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 5] = 0
        stamp(canvas, text_mask(tick_label(value)), row - glyph_height // 2, bar_left + BAR_WIDTH + 8)

    label = text_mask("IR drop (mV)", vertical=True)
    stamp(canvas, label, bar_top + (length - label.shape[0]) // 2, width - MARGIN - glyph_height)

    swatch_top = bar_bottom + 2 * glyph_height
    canvas[swatch_top:swatch_top + glyph_height, bar_left:bar_left + BAR_WIDTH] = BLANK
    canvas[swatch_top - 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = OUTLINE
    canvas[swatch_top + glyph_height, bar_left - 1:bar_left + BAR_WIDTH + 1] = OUTLINE
    canvas[swatch_top:swatch_top + glyph_height, bar_left - 1] = OUTLINE
    canvas[swatch_top:swatch_top + glyph_height, bar_left + BAR_WIDTH] = OUTLINE
    stamp(canvas, text_mask("no node"), swatch_top, bar_left + BAR_WIDTH + 8)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=pathlib.Path)
    parser.add_argument("out_folder", type=pathlib.Path)
    parser.add_argument("supply", type=float, nargs="?", default=1.2)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    layout_run = run_name(arguments.layout_run, "LAYOUT_RUN")
    signoff_run = run_name(arguments.signoff_run, "SIGNOFF_RUN")
    source_folder = checkout_path(arguments.ir_folder)
    origin = (f"flow/ir_map.py at commit {arguments.commit}, from the node voltages of sign-off run {signoff_run} "
              f"({source_folder}) on layout run {layout_run}")

    blocks = read_blocks(arguments.def_path, arguments.lef)
    supply = arguments.supply
    limit_pct = 2.0
    arguments.out_folder.mkdir(parents=True, exist_ok=True)
    lines = [f"drawn by {origin}"]
    worst_pct = 0.0
    for net, ground in (("VDD", False), ("VSS", True)):
        source = arguments.ir_folder / f"{net}.voltage.csv"
        if not source.exists():
            sys.exit(f"ir_map: no {source}")
        notes = {"Title": f"static drop of {net} at 1.25 times the virus power", "Source": f"drawn by {origin}"}
        drop, x, y = rail_map(read_voltages(source), ground, supply, arguments.out_folder / f"ir_{net}.png", blocks,
                              notes=notes)
        percent = 100.0 * drop / supply
        worst_pct = max(worst_pct, percent)
        lines.append(f"{net} worst drop {1000 * drop:.2f} mV ({percent:.3f}% of {supply} V) at ({x:.1f}, {y:.1f}) um, "
                     f"1.25 times virus power, limit {limit_pct}%")
    report = arguments.out_folder / "ir_drop.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if worst_pct <= limit_pct else 1


if __name__ == "__main__":
    sys.exit(main())
